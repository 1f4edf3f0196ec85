proc open_block {stage_file} {
  global design sdc dont_use platform_dir
  if {[file extension $stage_file] eq ".v"} {
    read_verilog $stage_file
    link_design $design
  } else {
    read_db $stage_file
  }
  set_dont_use $dont_use

  # wire parasitics
  source $platform_dir/setRC.tcl

  # M8 and M9 carry no resistance in the platform, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  read_constraints $sdc
}

# A name in the SDC that matches nothing would leave its paths untimed, so every STA warning
# raised while reading it stops the run.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_logged
  proc ::sta::sta_warn {id message} {
    utl::error STA $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_logged ::sta::sta_warn
  if {$failed} {
    utl::error FLW 2 "$sdc: $message"
  }
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. Read before the stage's parasitics, it picked a register 29 ps after the
# mean at FF, and 121 input paths that the flow saw met missed hold at FF in sign-off, so the
# SDC is read again once the parasitics are in place.
proc reread_constraints {{free_scan_enable 1}} {
  global sdc
  read_constraints $sdc
  if {$free_scan_enable} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
}

# A level may time the checks at its partitions' inputs with a larger setup uncertainty in
# its flow sessions than the SDC gives (flow/rsq/setup.tcl). A pin's uncertainty replaces the
# clock's on the checks at that pin, and it stays set when the SDC is read again in the same
# session. The sign-off SDC and the final reports keep the SDC's figure.
proc apply_flow_margins {} {
  global partition_setup_uncertainty partition_clock_pins
  if {[info exists partition_setup_uncertainty]} {
    set pins [get_pins $partition_clock_pins]
    if {[llength $pins] == 0} {
      utl::error FLW 13 "no partition clock pin matches $partition_clock_pins"
    }
    set_clock_uncertainty -setup $partition_setup_uncertainty $pins
    utl::info FLW 14 [format "setup uncertainty of %.1f ps at %d partition clock pins" \
      $partition_setup_uncertainty [llength $pins]]
  }
}

# An input bounded only by set_max_delay, as an asynchronous reset is, has no input delay,
# so that check is left out and its endpoints are judged instead.
proc check_constraints {} {
  if {![check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    utl::error FLW 3 "check_setup reports unconstrained or unclocked logic"
  }
}

# check_power_grid judges the straps and rails but not a supply pin left off its net, so
# every supply pin is checked here as well.
proc check_supplies {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      utl::error FLW 4 "$net grid is not connected: $message"
    }
  }
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating] > 0} {
    utl::error FLW 5 "[llength $floating] supply pins are not connected: [lrange $floating 0 4]"
  }
}

# check_placement leaves macros out, so they are held to the core, the manufacturing grid
# and each other here.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 6 "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 7 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      utl::error FLW 8 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 9 "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
}

# project definition: standard cells and taps over the core less the macros and their halos
proc placed_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]
        set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]
        set y1 [expr {$y1 + [$halo yMax]}]
      }
      set x0 [expr {max($x0, [$core xMin])}]
      set y0 [expr {max($y0, [$core yMin])}]
      set x1 [expr {min($x1, [$core xMax])}]
      set y1 [expr {min($y1, [$core yMax])}]
      set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $cells / $free}]
}

proc report_stage {stage} {
  global build_dir
  set reports $build_dir/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  set stream [open $reports/${stage}_summary.rpt w]
  puts $stream [format "worst slack     %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $stream [format "total negative  %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $stream [format "utilization     %.1f %%" [placed_utilization]]
  puts $stream [format "instances       %d" $cells]
  close $stream
  puts [exec cat $reports/${stage}_summary.rpt]
}

# Pins go at an even pitch between two points of one die edge, on the given layers in turn.
# Returns the centre of each pin along the edge.
proc place_edge_pins {edge names from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set step [expr {($to - $from) / max([llength $names], 1)}]
  set centres {}
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 10 "pin $name of the pin plan is not a port of [$block getName]"
    }
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      north {set location [list $along $die_y1]; set size [list $width 0.24]}
      south {set location [list $along 0]; set size [list $width 0.24]}
      east {set location [list $die_x1 $along]; set size [list 0.24 $width]}
      west {set location [list 0 $along]; set size [list 0.24 $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    lappend centres $along
    incr index
  }
  return $centres
}

proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 11 "[llength $missing] ports have no place in the pin plan: [lrange $missing 0 9]"
  }
}

proc port_bits {port} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*" $name]} {
      lappend names $name
    }
  }
  if {$names eq ""} {
    utl::error FLW 12 "port $port of the pin plan is missing"
  }
  return [lsort -dictionary $names]
}

# the instance that drives a net, or "" where a port or nothing does
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the register that drives a net, back through buffers and inverters
proc driving_register {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
