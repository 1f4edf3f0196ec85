set block_name $::env(BLOCK)
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(OUT_DIR)
set block_lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$view_dir/$block_name.lef"}]
set block_lib $view_dir/${block_name}_$corner.lib
# MODE netlist links the netlist of the level above in place of the wrapper and the SDC
if {$mode eq "netlist"} {
  set mode_file $::env(NETLIST)
} else {
  set mode_file $view_dir/${block_name}_$mode.sdc
}
file mkdir $out_dir
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

foreach path [list $block_lef $block_lib $mode_file] {
  if {![file readable $path]} {
    puts "FAIL views: $path is missing"
    puts "VIEWS FAIL $block_name $corner $mode"
    exit 1
  }
}

# kit, the level's own SRAM and the block's views at one corner
# The kit's SRAM view is read because the SDC derates the SRAM cells by name, and an
# integrator has the kit loaded anyway.
set corners [list $corner]
set threads 1
set sram $::env(SRAM)
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/$sram.lef $block_lef]
set macro_libs [dict create $corner [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$sram.lib $block_lib]]
source flow/lib/platform.tcl
source flow/lib/stage.tcl
puts "views $block_name $corner $mode: $block_lef, $block_lib, $mode_file"

# LEF ports against Liberty pins
set master [[ord::get_db] findMaster $block_name]
set cell [sta::find_liberty_cell $block_name]
if {$master eq "NULL" || $cell eq "NULL"} {
  puts "FAIL views: $block_name is missing from the LEF or the Liberty"
  puts "VIEWS FAIL $block_name $corner $mode"
  exit 1
}
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_ports {}
set buses {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    lappend buses [list [get_property $port name] [$port bus_name] $direction]
    set members [$port member_iterator]
    while {[$members has_next]} {
      dict set lib_ports [get_property [$members next] name] $direction
    }
    $members finish
  } else {
    lappend buses [list [get_property $port name] "" $direction]
    dict set lib_ports [get_property $port name] $direction
  }
}
$iterator finish

set no_pin {}
set turned {}
dict for {name direction} $lef_ports {
  if {![dict exists $lib_ports $name]} {
    lappend no_pin $name
  } elseif {[dict get $lib_ports $name] ne $direction} {
    lappend turned "$name ($direction in the LEF, [dict get $lib_ports $name] in the Liberty)"
  }
}
# write_timing_model gives the supplies as plain input pins, not as pg_pin groups
set no_port {}
foreach name [dict keys $lib_ports] {
  if {![dict exists $lef_ports $name] && $name ni $supplies} {
    lappend no_port $name
  }
}
result "lef ports" [expr {[llength $no_pin] == 0}] "[dict size $lef_ports] signal ports, [llength $no_pin] without a Liberty pin [join [lrange [lsort -dictionary $no_pin] 0 9]]"
result "liberty pins" [expr {[llength $no_port] == 0}] "[dict size $lib_ports] pins with the supplies, [llength $no_port] without a LEF port [join [lrange [lsort -dictionary $no_port] 0 9]]"
result "directions" [expr {[llength $turned] == 0}] "[llength $turned] ports differ [join [lrange $turned 0 4] ", "]"
set supply_pins [lmap name $supplies {expr {[dict exists $lib_ports $name] ? "$name [dict get $lib_ports $name]" : "$name none"}}]
result "supply ports" [expr {[lsort $supplies] eq {VDD VSS}}] "[join [lsort $supplies] ,] in the LEF, Liberty pins [join $supply_pins ,]"

if {$mode eq "netlist"} {
  read_verilog $mode_file
  set linked [expr {![catch {link_design $::env(NETLIST_TOP)} message]}]
  result "link" $linked [expr {$linked ? "$::env(NETLIST_TOP) from $mode_file" : $message}]
  if {$linked} {
    set instances [get_cells -filter "ref_name == $block_name"]
    set open {}
    foreach instance $instances {
      foreach pin [get_pins -of_objects $instance] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
          lappend open [get_full_name $pin]
        }
      }
    }
    result "instances" [expr {[llength $instances] > 0 && [llength $open] == 0}] \
      "[llength $instances] of $block_name, [llength $open] pins unconnected [join [lrange $open 0 4]]"
  }
} else {
  # one-instance wrapper with the block's own port names
  set wrapper_file $out_dir/${block_name}_wrapper.v
  set stream [open $wrapper_file w]
  puts $stream "module ${block_name}_wrapper ("
  puts $stream "  [join [lmap bus $buses {lindex $bus 0}] ",\n  "]"
  puts $stream ");"
  foreach bus $buses {
    lassign $bus name bus_name direction
    set range ""
    regexp {(\[\d+:\d+\])$} $bus_name -> range
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  $block_name u_$block_name ("
  puts $stream "    [join [lmap bus $buses {format ".%s(%s)" [lindex $bus 0] [lindex $bus 0]}] ",\n    "]"
  puts $stream "  );"
  puts $stream "endmodule"
  close $stream

  set linked [expr {![catch {
    read_verilog $wrapper_file
    link_design ${block_name}_wrapper
  } message]}]
  result "link" $linked [expr {$linked ? "${block_name}_wrapper with one $block_name" : $message}]

  # every STA warning while reading the SDC is an error of read_constraints
  if {$linked} {
    set read [expr {![catch {read_constraints $mode_file} message]}]
    result "sdc" $read [expr {$read ? "$mode_file read without a warning, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]" : $message}]
    if {$read} {
      set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
      result "constrained" $clean "every pin of the wrapper clocked and constrained"

      # The budgets count from the mean clock arrival inside the block, and a wrapper has no
      # registers, so these slacks take the clock as ideal at the pin and are not a verdict.
      puts [format "note: worst setup slack %.1f ps, hold %.1f ps at the ports, clock ideal at the pin" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
  }
}

if {$failures > 0} {
  puts "VIEWS FAIL $block_name $corner $mode: $failures failed"
  exit 1
}
puts "VIEWS PASS $block_name $corner $mode"
