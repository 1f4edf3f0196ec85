proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# the middle of some pins, in um
proc pins_centre {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A new buffer on net drives the given load pins from the middle of them.
proc drive_pins {net pins master name} {
  insert_buffer -buffer_cell $master -net $net -load_pins $pins -buffer_name $name -net_name ${name}_net \
    -location [pins_centre $pins]
}

# Load pins in groups whose members lie within reach of another member.
proc group_by_distance {pins reach} {
  set groups {}
  set left $pins
  while {[llength $left] > 0} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $group]} {incr index} {
      lassign [pin_location [lindex $group $index]] x y
      set rest {}
      foreach pin $left {
        lassign [pin_location $pin] other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $reach} {
          lappend group $pin
        } else {
          lappend rest $pin
        }
      }
      set left $rest
    }
    lappend groups $group
  }
  return $groups
}

# Register clock pins whose slew at the slow corner is over the limit get a buffer for each
# group of loads away from the leaf driver, placed among them.
proc buffer_far_clock_sinks {limit reach master} {
  set slow_nets {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set added 0
  foreach name [dict keys $slow_nets] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::error FLW 60 "clock net $name has [llength $driver] drivers"
    }
    lassign [pin_location $driver] driver_x driver_y
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      lassign [pin_location $pin] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $pin
      }
    }
    foreach group [group_by_distance $far $reach] {
      drive_pins $net $group $master eco_clock_buffer_$added
      incr added
    }
  }
  utl::info FLW 61 "[dict size $slow_nets] clock nets over $limit ps, $added buffers added"
}

# master of every instance and the pins of every signal net, to find what an ECO changed
proc layout_state {} {
  set masters {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return [list $masters $pins]
}

# Every cell whose master changed counts, a swap between threshold flavours too: the router
# has no access points for the new master until it routes one of the cell's nets, and it
# stopped (DRT-1231) at such a cell's pin while routing a neighbour's net.
proc changed_instances {start} {
  lassign $start masters
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Cells of the start layout keep their place, so that only new and resized cells move, each
# with a site free on either side.
proc legalize_changed_cells {start} {
  set changed {}
  set names {}
  foreach inst [changed_instances $start] {
    dict set changed $inst 1
    lappend names [$inst getName]
  }
  if {[llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Every net whose pins changed, or that reaches a new or resized cell or a cell near it,
# loses its wires. The router finds access points only on the cells of the nets it is given,
# and stopped (DRT-1231) at a scan-enable pin of a flop in the next row when only the
# abutting cells of the same row were taken, so cells up to 2 um away in the row and in the
# rows above and below are taken too. Their clock nets keep their wires: rerouted, the
# partition's clock leaves moved hold at FF from -10 to -38 ps.
proc destroy_changed_wires {start} {
  lassign $start masters pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $dbu}]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] $inst
  }
  set changed {}
  foreach inst [changed_instances $start] {
    set box [$inst getBBox]
    foreach net [signal_nets $inst] {
      dict set changed $net 1
    }
    set height [$box getDY]
    foreach row_y [list [expr {[$box yMin] - $height}] [$box yMin] [expr {[$box yMin] + $height}]] {
      if {![dict exists $rows $row_y]} {
        continue
      }
      foreach other [dict get $rows $row_y] {
        set other_box [$other getBBox]
        if {[$other_box xMin] <= [$box xMax] + $reach && [$other_box xMax] >= [$box xMin] - $reach} {
          foreach net [signal_nets $other] {
            if {[$net getSigType] ne "CLOCK"} {
              dict set changed $net 1
            }
          }
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set changed $net 1
    }
  }
  destroy_wires [dict keys $changed]
  utl::info FLW 62 "[dict size $changed] nets to route again"
  return [dict keys $changed]
}

proc check_route {drc_report} {
  set violations [route_violations $drc_report]
  if {$violations > 0} {
    utl::error FLW 64 "$violations routing violations are left, see $drc_report"
  }
}

proc report_clock_pin_slew {file} {
  set stream [open $file w]
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
      puts $stream [format "%-70s %6.1f ps" [get_full_name $pin] $slew]
    }
  }
  close $stream
  utl::info FLW 63 [format "register clock pins: worst slew %.1f ps, %d over 60 ps" $worst $over]
}

# The router can stop on a pin without access points (DRT-1231) on a net that the ECO did
# not touch. At the top, where the changed cells sit in the dense centre of the crossbar, it
# stopped so in its third pass, and a second route of the changed nets and of that pin's
# cell in the same session kept 482 violations (M2 spacing and shorts between new and kept
# wires) through 64 passes (clean-4). A stop, or violations left, therefore destroy every
# signal wire but the clock nets' that the ECO kept, and all of them are routed again on
# their global routes; the router then finds access points for every cell. With scope
# "signal" that is the first route. Both levels now use scope "changed".
proc route_changed_nets {drc_report changed_nets scope} {
  if {$scope eq "changed"} {
    set failed [catch {detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report} message]
    if {$failed && ![string match *DRT-1231* $message]} {
      error $message
    }
    if {!$failed && [route_violations $drc_report] == 0} {
      return
    }
    if {$failed} {
      utl::warn FLW 83 "routing of the changed nets stopped on a pin without access points"
    } else {
      utl::warn FLW 84 "[route_violations $drc_report] violations left after routing the changed nets"
    }
  } elseif {$scope ne "signal"} {
    utl::error FLW 85 "eco_route_scope is $scope, not changed or signal"
  }
  set nets $changed_nets
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  destroy_wires [lsort -unique $nets]
  utl::info FLW 86 "every signal net routed again on its global route, [llength [lsort -unique $nets]] nets"
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report
}

proc route_violations {drc_report} {
  set stream [open $drc_report]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
  return $violations
}

# The registers that a port reaches through logic, either side, as signoff counts them for
# port skew.
proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk scan_en}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# Port registers clocked more than limit after the mean arrival on a leaf buffer, with their
# lateness, and the latest port register and the mean arrival
proc late_port_registers {limit corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means $corner]
  set late_registers {}
  set latest -1e9
  foreach inst [port_registers] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set late [sta::time_sta_ui [expr {[dict get [dict get $rising $name] $corner] - $mean}]]
    set latest [expr {max($latest, $late)}]
    if {$late <= $limit} {
      continue
    }
    set leaf [net_driver [$clock_pin getNet]]
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
      lappend late_registers [list $inst $late]
    }
  }
  return [list $late_registers $latest [sta::time_sta_ui $mean]]
}

# Port registers clocked more than limit after the mean arrival get a clock buffer of their
# own, placed at the register and fed from the net of their clock path whose arrival, with
# the buffer and the wire to the register, comes nearest the mean. The path is followed up
# through buffers only, never past a clock gate. Moving a register one buffer up its tree, as
# this stage did before, gained too little on a gated word whose tree spans the SRAM row
# (124 ps late) and gave the moved registers 154 ps of clock slew at SS.
set ::port_clock_count 0
proc early_port_registers {limit corner} {
  set buffer_delay 20.0
  set wire_delay 0.3
  lassign [late_port_registers $limit $corner] late_registers latest mean
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach pair $late_registers {
    lassign $pair inst late
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set best_error [expr {abs($late)}]
    set best_net ""
    set net [$clock_pin getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      set arrival [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]
      set error [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $mean)}]
      if {$error < $best_error} {
        set best_error $error
        set best_net $net
      }
      # a gated tree's root buffer is fed by the gate, which the walk does not pass
      set net [[$driver findITerm A] getNet]
    }
    if {$best_net eq ""} {
      utl::info FLW 66 [format "%s left %.1f ps after the mean, no net of its clock path comes nearer" [$inst getName] $late]
      continue
    }
    incr ::port_clock_count
    $clock_pin disconnect
    $clock_pin connect $best_net
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
      -buffer_name eco_port_clock_$::port_clock_count -net_name eco_port_clock_net_$::port_clock_count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr moved
    utl::info FLW 66 [format "%s clocked from %s by a buffer of its own, it was %.1f ps after the mean, %.1f ps expected from the mean" \
      [$inst getName] [$best_net getName] $late $best_error]
  }
  utl::info FLW 67 "$moved port registers on a clock buffer of their own"
}

# drive strength of a buffer master, from its name (BUFx4_ASAP7_75t_R: 4)
proc buffer_drive {master} {
  if {![regexp {^BUFx(\d+)} $master -> drive]} {
    utl::error FLW 89 "$master is not a buffer"
  }
  return $drive
}

# The pins over a slew limit at any corner, read from the checker's report with the limit
# set for the design; the SDC is then read again to restore its own limit.
proc slew_violator_pins {limit} {
  set report $::build_dir/reports/slew_violators_[pid].rpt
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  reread_constraints
  set stream [open $report]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
  }
  close $stream
  return $pins
}

# Slew on the extracted wires. Detailed routing lengthens some nets round the SRAMs after the
# global route's repair has met the limit, and placement estimates don't see those nets, so
# they are found on the extracted parasitics: every net with a pin over limit gets a buffer
# halfway between its driver and the middle of its loads, which splits the long wire and
# drives the far part from a stronger cell. Clock nets take a clock buffer.
# The new buffer's net counts as ideal until the route, so its own slew is not seen here. A
# BUFx4 drove 26 loads within the limit in the partition, and 58 loads, 8 by 27 um of AO221
# inputs, at 210.8 ps at the top (clean-5), so a net of more than 32 loads gets the strong
# master. The new buffer drives every load of the net, so it is never weaker than a buffer
# that drove the net before it: a BUFx4 put after a BUFx16f on 17 scan-enable pins gave them
# 216.5 ps once routed (eco-part-2r).
# With skip_clock set, clock nets are left to the clock round (split_slow_clock_nets) and
# only counted here.
proc mend_slew {limit master clock_master {strong_master BUFx12f_ASAP7_75t_R} {skip_clock 0}} {
  set nets {}
  foreach pin [slew_violator_pins $limit] {
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set added 0
  set skipped 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    if {$skip_clock && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      incr skipped
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    lassign [pins_centre $loads] loads_x loads_y
    set x [expr {($driver_x + $loads_x) / 2.0}]
    set y [expr {($driver_y + $loads_y) / 2.0}]
    set db_net [sta::sta_to_db_net $net]
    set buffer $master
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    if {[$db_net getSigType] eq "CLOCK"} {
      set buffer $clock_master
    } elseif {[llength $loads] > 32} {
      set buffer $strong_master
    } elseif {[regexp {^BUFx(\d+)} $driver_master -> drive] && $drive > [buffer_drive $master]} {
      set buffer $driver_master
    }
    incr ::slew_mend_count
    insert_buffer -buffer_cell $buffer -net $net -load_pins $loads -buffer_name slew_mend_$::slew_mend_count \
      -net_name slew_mend_net_$::slew_mend_count -location [list $x $y]
    incr added
  }
  utl::info FLW 82 [format "%d nets with a pin over %.0f ps of slew, %d buffers added" [dict size $nets] $limit $added]
  if {$skipped > 0} {
    utl::warn FLW 15 [format "%d clock nets with a pin over %.0f ps of slew left unmended in this round" $skipped $limit]
  }
}

# A clock net with a pin over the slew limit on the extracted wires gets a buffer halfway
# between its driver and those pins, driving only them, so that the long wire is split in
# two. It runs in the ECO stage's clock round, whose edits are routed and extracted before
# the data round mends hold: a slew buffer put on a clock net in the data round counts its
# new net as ideal, so the registers below it read their clock early while hold is mended.
# At the top that hid a clock 21.5 ps later once routed, and a scan chain head missed hold
# by 20.8 ps at FF (trial eco-top-flow-margin).
# Where the midpoint lies on a partition or an SRAM, legalization moves the buffer to the
# nearest free site, which can lie beside the far pins: on the top of eco-top-flow-margin the
# buffer went 54 um from the midpoint, beside its one load, and its input kept 200.1 ps of
# the 209.3 ps at SS (trial eco-top-clock-slew).
proc split_slow_clock_nets {limit master} {
  set slow {}
  foreach pin [slew_violator_pins $limit] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      dict lappend slow [get_full_name $net] [get_full_name $pin]
    }
  }
  set added 0
  dict for {name pin_names} $slow {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::error FLW 16 "clock net $name has [llength $driver] drivers"
    }
    set loads [get_pins [lsort -unique $pin_names]]
    lassign [pin_location $driver] driver_x driver_y
    lassign [pins_centre $loads] loads_x loads_y
    incr ::slew_mend_count
    insert_buffer -buffer_cell $master -net $net -load_pins $loads -buffer_name clock_slew_mend_$::slew_mend_count \
      -net_name clock_slew_mend_net_$::slew_mend_count \
      -location [list [expr {($driver_x + $loads_x) / 2.0}] [expr {($driver_y + $loads_y) / 2.0}]]
    incr added
  }
  utl::info FLW 17 [format "%d clock nets with a pin over %.0f ps of slew, %d buffers added" [dict size $slow] $limit $added]
}
set ::slew_mend_count 0
