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
  foreach {check delay} {setup max hold min} {
    dict for {name selection} $groups {
      incr checked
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
