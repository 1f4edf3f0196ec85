source flow/scan/stitch.tcl
source flow/lib/clock.tcl

# worst slack and total negative slack of each loaded corner, beside the stage summary
proc report_corners {stage} {
  global build_dir
  set stream [open $build_dir/reports/${stage}_corners.rpt w]
  foreach name [sta::scenes] {
    foreach {check side} {setup max hold min} {
      puts $stream [format "%-3s %-5s worst %8.1f ps  total negative %10.1f ps" $name $check \
        [sta::worst_slack -scene $name -$side] [sta::total_negative_slack -scene $name -$side]]
    }
  }
  close $stream
  puts [exec cat $build_dir/reports/${stage}_corners.rpt]
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build_dir/reports/${stage}_hold.rpt
}

# hold buffers by the kind of endpoint that their chain ends on
proc hold_buffer_classes {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set kinds {}
    set frontier [list [[$inst findITerm Y] getNet]]
    for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend kinds "output port"
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {[string match hold* [$load getName]]} {
            lappend next [[$load findITerm Y] getNet]
          } elseif {[[$load getMaster] isBlock]} {
            lappend kinds "macro input"
          } elseif {$pin eq "SI"} {
            lappend kinds "scan hop"
          } elseif {$pin eq "D"} {
            lappend kinds "register data"
          } else {
            lappend kinds "other logic"
          }
        }
      }
      set frontier $next
    }
    set kinds [lsort -unique $kinds]
    set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "shared"}]
    dict incr counts $kind
  }
  return $counts
}

proc report_hold_buffers {stage} {
  global build_dir
  set stream [open $build_dir/reports/${stage}_hold_buffers.rpt w]
  set total 0
  dict for {kind count} [hold_buffer_classes] {
    puts $stream [format "%-16s %6d" $kind $count]
    incr total $count
  }
  puts $stream [format "%-16s %6d" total $total]
  close $stream
  puts [exec cat $build_dir/reports/${stage}_hold_buffers.rpt]
}

# mean, earliest and latest clock arrival at the registers of each clock port, late at the
# slow corner and early at the fast one
proc report_clock_arrivals {stage} {
  global build_dir
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  set stream [open $build_dir/reports/${stage}_clock_arrivals.rpt w]
  puts $stream [format "%-10s %-13s %8s %8s %8s %6s" clock arrival mean min max sinks]
  foreach port $ports {
    foreach {label property} {"late at ss" arrival_max_rise "early at ff" arrival_min_rise} {
      set values {}
      foreach pin [clock_register_pins $port] {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
          lappend values $value
        }
      }
      if {[llength $values] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $stream [format "%-10s %-13s %8.1f %8.1f %8.1f %6d" $port $label $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
  }
  close $stream
  puts [exec cat $build_dir/reports/${stage}_clock_arrivals.rpt]
}
