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
# with a site free on either side. With lookup "sta" the padding goes to the cells that
# get_cells finds by their database names, which misses names with escaped brackets
# (STA-0349), so such cells are legalized without it; the route stage keeps that lookup, so
# that its databases repeat. With lookup "db" (the ECO stage) every changed cell is padded,
# and with "none" (the top's route stage) none is: on the top of build b12 the placer stopped
# with signal 11 in its padding check with either lookup, and legalized without padding
# (runs/closure_12.rst).
proc legalize_changed_cells {start {lookup sta}} {
  set changed {}
  set names {}
  foreach inst [changed_instances $start] {
    dict set changed $inst 1
    lappend names [$inst getName]
  }
  if {$lookup eq "db"} {
    foreach inst [dict keys $changed] {
      dpl::set_padding_inst $inst 1 1
    }
  } elseif {$lookup ne "none" && [llength $names] > 0} {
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
# wires) through 64 passes (clean-4). A stop, or violations left, therefore lead to the
# fall-back route (reroute_signal_nets), which the ECO stage runs in a session of its own.
# With scope "signal" the fall-back is the first route. Returns 1 once the changed nets are
# routed with no violation, and 0 when the fall-back is needed.
proc route_changed_nets {drc_report scope} {
  if {$scope eq "signal"} {
    return 0
  } elseif {$scope ne "changed"} {
    utl::error FLW 85 "eco_route_scope is $scope, not changed or signal"
  }
  set failed [catch {detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report} message]
  if {$failed && ![string match *DRT-1231* $message]} {
    error $message
  }
  if {!$failed && [route_violations $drc_report] == 0} {
    return 1
  }
  if {$failed} {
    utl::warn FLW 83 "routing of the changed nets stopped on a pin without access points"
  } else {
    utl::warn FLW 84 "[route_violations $drc_report] violations left after routing the changed nets"
  }
  return 0
}

# Fall-back route: the wires of every signal net and of every net that the round changed are
# destroyed, and those nets are routed globally again with the level's layer adjustment and
# then in detail. In the session whose route of the changed nets had stopped on DRT-1231,
# this kept 91 violations on the partition of clean-11 after the data round, as a route on
# the incremental route's guides did; a session of its own on the same database ended
# clean (runs/closure_11.rst).
proc destroy_signal_wires {changed_nets} {
  set nets $changed_nets
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  destroy_wires $nets
  utl::info FLW 86 "every signal net and every changed net to be routed again on a new global route, [llength $nets] nets"
}

proc reroute_signal_nets {drc_report layer_adjustment congestion_report} {
  set_global_routing_layer_adjustment $::signal_layers $layer_adjustment
  global_route -congestion_iterations 30 -verbose -congestion_report_file $congestion_report
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $drc_report
}

proc route_violations {drc_report} {
  set stream [open $drc_report]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
  return $violations
}

# The registers that a port reaches through logic, either side, as signoff counts them for
# port skew, and the registers whose names match one of extra_patterns: at the top, sign-off
# also counted the reset register of u_part0 among its 1,169 port registers (trial
# eco-top-clock-slew, runs/closure_8.rst), which no die port reaches through logic here.
proc port_registers {{extra_patterns {}}} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk scan_en}} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] $inst
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $extra_patterns {
      if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      }
    }
  }
  return [dict values $registers]
}

# Port registers clocked more than limit from the mean arrival at a corner, either side, on a
# leaf buffer, as {instance offset}, with the mean arrival, in ps. Clock gates are no port
# registers, and a register behind a gate's own output is left to the gate.
proc off_port_registers {limit corner {extra_patterns {}}} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [dict get $means $corner]
  set off_registers {}
  foreach inst [port_registers $extra_patterns] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set offset [sta::time_sta_ui [expr {[dict get [dict get $rising $name] $corner] - $mean}]]
    if {abs($offset) <= $limit} {
      continue
    }
    set leaf [net_driver [$clock_pin getNet]]
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend off_registers [list $inst $offset]
    }
  }
  return [list $off_registers [sta::time_sta_ui $mean]]
}

# The net at the head of a clock net's buffer tree, followed up through buffers only: a
# clock gate's output or the clock port's net.
proc clock_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 92 "the clock path of [$net getName] is more than 64 buffers deep"
}

# The nets of the buffer tree below a net, that net included.
proc buffer_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# The places where a new clock buffer can be fed from a clock tree: the input pins of the
# cells on the nets of the buffer tree below root, macros left out, as {iterm net x y}.
proc clock_tap_points {root} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach net [buffer_tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend points [list $iterm $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  return $points
}

# Rising arrival of the clock at a tap point's pin at a corner, in ps, or "" where none comes.
set ::tap_arrivals [dict create]
proc tap_arrival {iterm corner} {
  set key "[$iterm getInst] [[$iterm getMTerm] getName]"
  if {[dict exists $::tap_arrivals $key]} {
    return [dict get $::tap_arrivals $key]
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrival ""
  dict for {clock times} $rising {
    if {[dict exists $times $corner]} {
      set arrival [sta::time_sta_ui [dict get $times $corner]]
    }
  }
  dict set ::tap_arrivals $key $arrival
  return $arrival
}

# The tap point within reach of a place, in um, whose arrival plus a new buffer and the wire
# from the tap comes nearest a target arrival, as {net expected_error}; the net is "" where no
# point within reach gives an error below worst. Nets in skip are not taken.
proc nearest_clock_tap {points x y target reach worst corner {skip {}}} {
  set buffer_delay 20.0
  set wire_delay 0.3
  set best_net ""
  set best_error $worst
  foreach point $points {
    lassign $point iterm net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach || [dict exists $skip $net]} {
      continue
    }
    set arrival [tap_arrival $iterm $corner]
    if {$arrival eq ""} {
      continue
    }
    set error [expr {abs($arrival + $buffer_delay + $wire_delay * $distance - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  return [list $best_net $best_error]
}

# The clock buffer that the tree stage gives the head report's registers (port_clock_buffer
# in flow/lib/clock.tcl) is fed from a tree net some levels above their leaves, whose driver
# can lie far away. In clean-11 the partition's clock port and head outputs share one corner
# and the tree's root buffer stands near the opposite edge, so the buffer took its clock over
# 130 um of wire and its registers came 46 ps after the mean at SS: the head outputs missed
# setup by 28.6 ps. The tree has no earlier net near that corner, and a repeater halfway along
# the wire made the registers 11 ps later still (runs/closure_10.rst). Such a buffer is fed
# instead from the clock port's own net through a chain of buffers beside it, one buffer at
# a time until its registers' mean arrival at the corner is no more than half a buffer's delay
# before target (ps from the mean of all registers). The chain's nets are short, so their
# delay counts nearly in full while they are still ideal.
proc delay_chain_feed {name clock_port master target corner} {
  # the clock of the port has the port's name
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    utl::info FLW 93 "no clock buffer $name to feed from $clock_port"
    return
  }
  # Buffers that the tree stage put below it for far registers (split_far_clock_sinks in
  # flow/lib/clock.tcl) give those registers a stage more than the rest: in clean-11 the
  # head_valid registers of links 0 and 2 came 45 ps after the others. Their loads move to
  # the buffer's own net and they are removed.
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set below [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$below getMaster] getName]]} {
      continue
    }
    set below_net [[$below findITerm Y] getNet]
    foreach load [$below_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $output
      }
    }
    set below_name [$below getName]
    odb::dbInst_destroy $below
    odb::dbNet_destroy $below_net
    utl::info FLW 97 "$below_name below $name removed, its registers moved to [$output getName]"
  }
  set port_net [[$block findBTerm $clock_port] getNet]
  set input [$buffer findITerm A]
  set old [[$input getNet] getName]
  $input disconnect
  $input connect $port_net
  lassign [$buffer getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set registers {}
  foreach net [buffer_tree_nets [[$buffer findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 94 "clock buffer $name clocks no register"
  }
  set previous ""
  for {set count 0} {$count <= 40} {incr count} {
    set ::tap_arrivals [dict create]
    lassign [::clock_arrival::measure $clock_port] clock pins means
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set sum 0.0
    foreach iterm $registers {
      set sum [expr {$sum + [tap_arrival $iterm $corner]}]
    }
    set offset [expr {$sum / [llength $registers] - $mean}]
    set step [expr {$previous eq "" ? 0.0 : $offset - $previous}]
    if {$count > 0 && $offset >= $target - $step / 2.0} {
      break
    }
    if {$count == 40} {
      utl::error FLW 96 [format "%s still %.1f ps from the mean after 40 buffers" $name $offset]
    }
    set previous $offset
    insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins $name/A]] -load_pins [get_pins $name/A] \
      -buffer_name ${name}_delay_$count -net_name ${name}_delay_net -location $location
  }
  utl::info FLW 95 [format "%s fed from %s through %d buffers, was %s; its %d registers %.1f ps from the mean at %s" \
    $name $clock_port $count $old [llength $registers] $offset $corner]
}

# Port registers clocked more than limit from the mean arrival, either side, get a clock
# buffer of their own, placed at the register and fed from the tap point of their clock tree
# within reach whose arrival, with the buffer and the wire from the tap, comes nearest the
# mean. The tree is the register's buffer tree up to its clock gate or the clock port, so no
# register passes to or from a gate. Taps are sought near the register, because a buffer fed
# from its own clock path high up the tree hangs a long wire on a net that clocks many other
# registers: in clean-11, twelve port registers of the partition so fed added their wires to
# one net of the second tree level, and the head report's clock buffer on that net came 116
# ps late once routed (runs/closure_9.rst). All choices are made on the start timing, and
# then made.
set ::port_clock_count 0
proc port_register_clocks {limit reach group_reach corner {extra_patterns {}}} {
  set ::tap_arrivals [dict create]
  lassign [off_port_registers $limit $corner $extra_patterns] off_registers mean
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set roots [dict create]
  set chosen [dict create]
  set count 0
  foreach pair $off_registers {
    lassign $pair inst offset
    set clock_pin [$inst findITerm CLK]
    set root [clock_tree_root [$clock_pin getNet]]
    if {![dict exists $roots $root]} {
      dict set roots $root [clock_tap_points $root]
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    lassign [nearest_clock_tap [dict get $roots $root] $x $y $mean $reach [expr {abs($offset)}] $corner] net error
    if {$net eq ""} {
      utl::info FLW 66 [format "%s left %.1f ps from the mean, no tap within %.0f um comes nearer" [$inst getName] $offset $reach]
      continue
    }
    dict lappend chosen $net [list $inst $x $y]
    incr count
    utl::info FLW 66 [format "%s to be clocked from %s, it is %.1f ps from the mean, %.1f ps expected" \
      [$inst getName] [$net getName] $offset $error]
  }
  # Registers that take the same net and lie within group_reach of the first of a group share
  # one buffer, so that a net gains one new wire for each group.
  set buffers 0
  dict for {net members} $chosen {
    set left $members
    while {[llength $left] > 0} {
      set group [list [lindex $left 0]]
      lassign [lindex $left 0] first x y
      set rest {}
      foreach member [lrange $left 1 end] {
        lassign $member other other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $group_reach} {
          lappend group $member
        } else {
          lappend rest $member
        }
      }
      set left $rest
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        lassign $member inst x y
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        lappend pins [get_pins "[$inst getName]/CLK"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      incr ::port_clock_count
      incr buffers
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
        -buffer_name eco_port_clock_$::port_clock_count -net_name eco_port_clock_net_$::port_clock_count \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  utl::info FLW 67 "$count of [llength $off_registers] port registers over $limit ps from the mean on $buffers clock buffers of their own"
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
