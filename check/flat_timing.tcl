set stage $::env(STAGE)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set parasitics $::env(PARASITICS)
set clocks $::env(CLOCKS)

foreach file [list $::env(PART_NETLIST) $::env(PART_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(STITCH_SPEF) flow/rsq/$mode.sdc] {
  if {![file exists $file]} {
    puts "FLAT-TIMING FAIL $mode $stage: $file is missing"
    exit 1
  }
}
file mkdir $report_dir

# libraries at both corners
# The SRAMs have a typical view only, which stands in at both corners. Message 1212 is the
# kit's timing group on an output port, which the flow also hides.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
define_corners ss ff
foreach corner {ss ff} tag {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# flat design
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rsq

set partitions {u_part0 u_part1 u_part2 u_part3}
foreach instance $partitions {
  read_spef -path $instance $::env(PART_SPEF)
}
read_spef $::env(TOP_SPEF)

# Each level's SPEF holds only its own side of a net that crosses a partition pin, and the
# top's read replaces the partition side. The stitched nets are read last to put both back.
read_spef $::env(STITCH_SPEF)
set stitched 0
set stream [open $::env(STITCH_SPEF)]
while {[gets $stream line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr stitched
  }
}
close $stream
if {$stitched == 0} {
  puts "FLAT-TIMING FAIL $mode $stage: no nets in $::env(STITCH_SPEF)"
  exit 1
}
set stitch_note "$stitched boundary nets stitched from both levels ($::env(STITCH_SPEF))"

# constraints
read_sdc flow/rsq/$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}

# Only the top's SDC is read, so the partitions' SRAMs get here the 10% derate of their
# typical view that the partition's own SDC gives them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# registers by level
set registers_of [dict create u_part0 {} u_part1 {} u_part2 {} u_part3 {} top {}]
foreach register [all_registers -cells] {
  if {![regexp {^(u_part[0-3])/} [get_full_name $register] -> level]} {
    set level top
  }
  dict lappend registers_of $level $register
}
set top_registers [dict get $registers_of top]
set part_registers [concat {*}[lmap instance $partitions {dict get $registers_of $instance}]]
puts "[llength $part_registers] partition registers, [llength $top_registers] top registers"
puts "parasitics $parasitics, clocks $clocks"
puts $stitch_note

# die port budgets
# The SDC is read here before the clocks are propagated, so its port delays count from the
# ideal clock edge. The top's sign-off reads it after the tree and counts them from the top
# register nearest the mean clock arrival at that corner, where its mean takes each partition
# as one clock pin. The flat mean would take every partition register instead, so the
# delays are set again at each corner with the top's reference register.
set sdc_copy $report_dir/constraints.sdc
write_sdc -digits 6 $sdc_copy
set stream [open $sdc_copy]
set sdc_lines [split [regsub -all {\\\n\s*} [read $stream] " "] "\n"]
close $stream

# the resets keep the plain clock edge that the SDC gives them
set async_ports {}
foreach line $sdc_lines {
  if {[string match {set_max_delay *-ignore_clock_latency*} $line]} {
    foreach {match name} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
      lappend async_ports $name
    }
  }
}

set port_delays {}
set unparsed {}
foreach line $sdc_lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^(set_\w+ .* -clock \[get_clocks \{(\w+)\}\] .*)(\[get_ports \{([^\}]+)\}\])$} $line -> head clock ports name]
      || [string match {*-reference_pin*} $head]} {
    lappend unparsed $line
  } elseif {$name ni $async_ports} {
    lappend port_delays [list $clock $head $ports]
  }
}
if {[llength $unparsed] > 0 || [llength $port_delays] == 0} {
  puts "FLAT-TIMING FAIL $mode $stage: [llength $port_delays] port delays read from $sdc_copy, [llength $unparsed] not understood: [lindex $unparsed 0]"
  exit 1
}
if {$clocks eq "propagated"} {
  puts "[llength $port_delays] port delays to count from the top's mean, [llength $async_ports] asynchronous inputs left on the ideal edge"
} else {
  puts "$mode  die ports count from the ideal clock edge, as the clocks are ideal"
}

# clock pins of the top's mean
# A partition's clock pin is hierarchical here and has no arrival of its own, so it is read
# at the earliest cell input behind the pin, which adds the partition's short port wire.
set mean_pins [dict create]
foreach clock [lsort -unique [lmap delay $port_delays {lindex $delay 0}]] {
  set top_pins {}
  set part_clocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match {u_part[0-3]/*} [get_full_name $pin]]} {
      incr part_clocked
    } else {
      lappend top_pins $pin
    }
  }
  set part_pins {}
  if {$part_clocked > 0} {
    foreach instance $partitions {
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock]] {
        if {[string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
          lappend loads $pin
        }
      }
      if {[llength $loads] == 0} {
        puts "FLAT-TIMING FAIL $mode $stage: no cell behind the clock pin $instance/$clock"
        exit 1
      }
      lappend part_pins $loads
    }
  }
  if {[llength $top_pins] == 0} {
    puts "FLAT-TIMING FAIL $mode $stage: no top register on $clock"
    exit 1
  }
  dict set mean_pins $clock [list $top_pins $part_pins]
}

# The arrival properties give the later of the two corners, so one corner's late and early
# arrivals are read from the pin's paths, whose tag names the corner and the clock.
# With missing_ok, a pin without both arrivals gives an empty list instead of failing the check.
proc corner_arrivals {pin clock corner {missing_ok 0}} {
  global mode stage
  set arrivals [dict create]
  foreach min_max {max min} {
    set iterator [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> scene path_clock] && $scene eq $corner && $path_clock eq $clock} {
        dict set arrivals $min_max [expr {[$path arrival] * 1e12}]
      }
    }
    $iterator finish
  }
  if {[dict size $arrivals] != 2} {
    if {$missing_ok} {
      return {}
    }
    puts "FLAT-TIMING FAIL $mode $stage: [get_full_name $pin] has no $clock arrival at $corner"
    exit 1
  }
  set late [dict get $arrivals max]
  set early [dict get $arrivals min]
  return [list $pin $late $early [expr {($late + $early) / 2}]]
}

proc reference_port_delays {corner} {
  global mode stage mean_pins port_delays report
  sta::find_timing
  set references [dict create]
  dict for {clock pins} $mean_pins {
    lassign $pins top_pins part_pins
    # In shift mode the test enable of the clock gates is held at 1, and OpenSTA passes no
    # rising edge through such a gate (ICGx1), so the registers behind the crossbar's lane
    # gates have no arrival. They are left out of the mean and counted; their paths are not
    # timed here in that mode.
    set top_arrivals {}
    set unclocked {}
    foreach pin $top_pins {
      set entry [corner_arrivals $pin $clock $corner 1]
      if {[llength $entry] == 0} {
        lappend unclocked [get_full_name $pin]
      } else {
        lappend top_arrivals $entry
      }
    }
    if {[llength $top_arrivals] == 0} {
      puts "FLAT-TIMING FAIL $mode $stage: no top register has a $clock arrival at $corner"
      exit 1
    }
    set part_arrivals {}
    foreach loads $part_pins {
      set arrivals [lmap pin $loads {corner_arrivals $pin $clock $corner}]
      lappend part_arrivals [lindex [lsort -real -index 3 $arrivals] 0]
    }
    set mids [lmap entry [concat $top_arrivals $part_arrivals] {lindex $entry 3}]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set nearest [lindex [lsort -real -index 0 [lmap entry $top_arrivals {list [expr {abs([lindex $entry 3] - $mean)}] {*}$entry}]] 0]
    lassign $nearest distance pin late early
    dict set references $clock $pin
    set note [format "%-5s %-2s %s mean %.1f ps over %d top registers and %d partition pins, reference %s (late %.1f ps, early %.1f ps)" \
      $mode $corner $clock $mean [llength $top_arrivals] [llength $part_arrivals] [get_full_name $pin] $late $early]
    if {[llength $unclocked] > 0} {
      append note [format "; %d top registers without a %s arrival left out, such as %s" \
        [llength $unclocked] $clock [lindex $unclocked 0]]
    }
    puts $note
    set stream [open $report a]
    puts $stream $note
    close $stream
  }
  foreach delay $port_delays {
    lassign $delay clock head ports
    eval "$head -reference_pin [dict get $references $clock] $ports"
  }
}

# path groups
# Each level's sign-off times its own register-to-register paths alone. They are timed here
# too, with the clock that the top delivers to the partitions and the loads of both levels.
set release_loop [list -through [get_pins {u_part*/head_valid[*] u_part*/head_version[*]}] \
                       -through [get_pins {u_part*/grant_valid u_part*/grant_link[*] u_part*/grant_lane}]]
set groups [dict create \
  "release loop" $release_loop \
  "feedthrough P0 to P1" [list -from [dict get $registers_of u_part0] -through [get_pins u_part1/thru_in_*] -to $top_registers] \
  "feedthrough P3 to P2" [list -from [dict get $registers_of u_part3] -through [get_pins u_part2/thru_in_*] -to $top_registers] \
  "top to partitions" [list -from $top_registers -to $part_registers] \
  "partitions to top" [list -from $part_registers -to $top_registers] \
  "inputs to partitions" [list -from [all_inputs -no_clocks] -to $part_registers] \
  "partitions to outputs" [list -from $part_registers -to [all_outputs]] \
  "axi_clk to core_clk" [list -from [get_clocks axi_clk] -to [get_clocks core_clk]] \
  "core_clk to axi_clk" [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] \
  "inside partitions" [list -from $part_registers -to $part_registers] \
  "inside top" [list -from $top_registers -to $top_registers]]

# worst path of each group, corner and check
set failures 0
set checked 0
set report $report_dir/paths.rpt
set stream [open $report w]
puts $stream "$stage $mode, $parasitics, clocks $clocks\n$stitch_note\n"
close $stream
foreach corner {ss ff} {
  if {$clocks eq "propagated"} {
    reference_port_delays $corner
  }
  foreach {check delay} {setup max hold min} {
    dict for {name selection} $groups {
      incr checked
      if {"" in $selection} {
        puts [format "%-5s %-2s %-5s %-22s FAIL selects no pin" $mode $corner $check $name]
        incr failures
        continue
      }
      set ends [find_timing_paths {*}$selection -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        puts [format "%-5s %-2s %-5s %-22s FAIL no path found" $mode $corner $check $name]
        incr failures
        continue
      }
      set end [lindex $ends 0]
      set slack [expr {[$end slack] * 1e12}]
      set points "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
      set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
      puts [format "%-5s %-2s %-5s %-22s %-4s slack %8.1f ps  %s" $mode $corner $check $name $verdict $slack $points]
      if {$slack < 0} {
        incr failures
      }
      report_checks {*}$selection -path_delay $delay -corner $corner -format full_clock_expanded >> $report
    }
  }
}

if {$failures > 0} {
  puts "FLAT-TIMING FAIL $mode $stage: $failures of $checked group checks fail ($parasitics, clocks $clocks)"
  exit 1
}
puts "FLAT-TIMING PASS $mode $stage: $checked group checks met at SS and FF ($parasitics, clocks $clocks)"
