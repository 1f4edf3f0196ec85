# The tree builder would put the SRAMs on a macro tree of their own, clocked well before
# the registers around them. Their clock pins are taken off the net for the build and hung
# on the register tree afterwards.
proc detach_sram_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  utl::info FLW 40 "[llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

# the clock net behind a register clock pin, if only buffers and inverters lie between it and the root
proc ungated_root {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Each SRAM takes the leaf net of the nearest register that its own root clocks without a gate.
proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    set root [ungated_root $net]
    if {$root ne ""} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $net $root]
    }
  }
  # An SRAM clock pin loads 25 fF, so no leaf takes two, and a leaf that takes one gets the
  # strongest clock buffer.
  set taken {}
  set strong [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  foreach pair $detached {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf x y net leaf_root
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf_root eq $root && $distance < $best_distance && [lsearch -exact $taken [$net getName]] < 0} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 41 "no ungated leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    lappend taken [$best getName]
    foreach driver [$best getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] swapMaster $strong
      }
    }
    utl::info FLW 42 [format "%s on %s, %.1f um from its nearest register" \
      [[$iterm getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

# The wrapper's ICGx1 takes 30 to 80 ps into a gated tree of 128 registers, depending on its
# wire, which spreads the gated branches against each other. Every clock gate gets a stronger
# master of the same pins before the tree is built.
proc upsize_clock_gates {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr count
    }
  }
  utl::info FLW 43 "$count clock gates now $master_name"
}

# LVT buffers keep the insertion delay short, and with it the 5% derate on the tree.
# A reach of 0 leaves the builder's buffer locations as they are.
proc build_clock_tree {sram_masters {reach 0}} {
  upsize_clock_gates ICGx5_ASAP7_75t_L
  set srams [detach_sram_clocks $sram_masters]
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none -repair_clock_nets
  if {$reach > 0} {
    relocate_clock_buffers $reach
  }
  attach_sram_clocks $srams
}

# the register behind an output port, through buffers and inverters only
proc port_register {bterm} {
  return [driving_register [$bterm getNet]]
}

# The tree builder places a branch's buffer at the centre of its H-tree cell. Where that
# centre falls on an SRAM, legalization pushes the buffer to the SRAM's edge, up to 100 um
# from the registers it drives, and the wire alone then gives the registers a clock slew of
# about 100 ps. Each tree buffer moves, from the leaves up, to the centre of the pins it
# drives, or, where that centre lies on a macro, to the driven pin nearest that centre.
proc clock_buffer_sinks {inst} {
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
    }
  }
  return $boxes
}

proc on_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc relocate_clock_buffers {limit_um} {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![$inst isFixed]} {
      lappend buffers $inst
    }
  }
  set boxes [macro_boxes]
  set moved 0
  # leaves first: a buffer's sinks have settled before it moves
  foreach pass {1 2 3 4 5 6 7 8} {
    set moved_in_pass 0
    foreach inst $buffers {
      set sinks [clock_buffer_sinks $inst]
      if {[llength $sinks] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set far 0
      lassign [$inst getLocation] bx by
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set far [expr {max($far, abs($x - $bx) + abs($y - $by))}]
      }
      if {$far <= $limit} {
        continue
      }
      set cx [expr {$sum_x / [llength $sinks]}]
      set cy [expr {$sum_y / [llength $sinks]}]
      if {[on_macro $boxes $cx $cy]} {
        set best inf
        foreach iterm $sinks {
          lassign [$iterm getAvgXY] found x y
          set d [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$d < $best && ![on_macro $boxes $x $y]} {
            set best $d
            set tx $x
            set ty $y
          }
        }
        if {$best == inf} {
          continue
        }
        set cx $tx
        set cy $ty
      }
      if {abs($cx - $bx) + abs($cy - $by) < 1000} {
        continue
      }
      $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
      $inst setPlacementStatus PLACED
      incr moved_in_pass
    }
    incr moved $moved_in_pass
    if {$moved_in_pass == 0} {
      break
    }
  }
  utl::info FLW 46 "$moved clock buffer moves toward the pins they drive (limit $limit_um um)"
}

# a clock buffer fed from net, at the centre of the registers, that clocks them alone
proc clock_buffer_among {registers net master name} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set leaf [odb::dbNet_create $block clknet_$name]
  $leaf setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach inst $registers {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf
  }
}

# The registers of one gated word can lie far apart, and a leaf buffer then drives some of
# them over 60 um of wire, which routing lengthens around the SRAMs (144 ps of clock slew at
# TT). Register pins further than reach from their leaf buffer get a buffer of their own
# among them. Nets that reach a macro or another buffer keep their shape.
proc split_far_clock_sinks {reach master} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      set sink [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$sink isBlock] || ![$sink isSequential])} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves [list $net $driver]
    }
  }
  set added 0
  foreach pair $leaves {
    lassign $pair net driver
    set driver_pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
    lassign [pin_location $driver_pin] driver_x driver_y
    set far {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      lassign [pin_location $pin] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far $pin
      }
    }
    foreach group [group_by_distance $far $reach] {
      drive_pins [get_nets [$net getName]] $group $master clkbuf_far_$added
      incr added
    }
  }
  utl::info FLW 77 "$added clock buffers among register pins further than $reach um from their leaf"
}

# Registers that drive an output port with a short budget get a clock buffer of their own,
# fed from the tree a given number of buffers above their leaves, so that they launch near
# the mean arrival with a sharp clock edge.
proc port_clock_buffer {patterns levels} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set inst [port_register $bterm]
        if {$inst ne "" && [lsearch -exact $registers $inst] < 0} {
          lappend registers $inst
        }
      }
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 48 "no register drives $patterns"
  }
  # the net some levels above the first register's leaf
  set net [[[lindex $registers 0] findITerm CLK] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  clock_buffer_among $registers $net BUFx8_ASAP7_75t_L port_registers
  utl::info FLW 49 "[llength $registers] port registers on their own buffer from [$net getName]"
}

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net above its
# leaf, so that the wire down to the SRAM's M4 pin is short and the SRAM is clocked about
# when the leaf's registers are.
proc buffer_sram_clocks {masters} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set leaf_net [$clock_pin getNet]
    set leaf [net_driver $leaf_net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$count]
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    # beside the pin, outside the SRAM and its halo
    set box [$inst getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
      set bx [expr {[$box xMin] - 3000}]
    } else {
      set bx [expr {[$box xMax] + 3000}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    incr count
  }
  utl::info FLW 68 "$count SRAM clock pins on buffers of their own"
}

# the clock pins of the registers of a clock port, clock gates and macros left out
proc clock_register_pins {clock_port} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]] && [scan_clock_root $iterm] eq $clock_port} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean late arrival of the rising clock at the registers of a clock port, in ps; the slow
# corner gives the late arrival when several are loaded
proc register_arrival_mean {clock_port} {
  set sum 0.0
  set count 0
  foreach pin [clock_register_pins $clock_port] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 70 "no register of $clock_port has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# mean late arrival at the registers of the hardened partitions: the arrival at each clock
# pin plus the insertion that the partition's view reports from that pin
proc partition_arrival_mean {master_name clock_pin_name insertion} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/$clock_pin_name] arrival_max_rise]
    set sum [expr {$sum + $arrival + $insertion}]
    incr count
  }
  return [expr {$sum / $count}]
}

# The tree root of a register's group: the clock gate that its clock passes, or the register
# tree's root buffer, found back through buffers from the register's clock pin.
proc clock_group_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] || [string match clkbuf_regs_0_* [$driver getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# mean late arrival of each register group of a clock port, as {root {sum count}}
proc group_arrivals {clock_port} {
  set groups [dict create]
  foreach pin [clock_register_pins $clock_port] {
    set root [clock_group_root [sta::sta_to_db_pin $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {$root eq "" || ![string is double -strict $arrival]} {
      continue
    }
    set name [$root getName]
    if {[dict exists $groups $name]} {
      lassign [dict get $groups $name] sum count
    } else {
      set sum 0.0
      set count 0
    }
    dict set groups $name [list [expr {$sum + $arrival}] [expr {$count + 1}]]
  }
  set means [dict create]
  dict for {name pair} $groups {
    lassign $pair sum count
    dict set means $name [expr {$sum / $count}]
  }
  return $means
}

# the input pin of a group root: a clock gate's CLK, a buffer's A
proc group_root_input {root} {
  if {[string match ICG* [[$root getMaster] getName]]} {
    return [$root findITerm CLK]
  }
  return [$root findITerm A]
}

# the group roots and other clock sinks below a buffer's output
proc clock_sinks_below {inst} {
  set found {}
  set frontier [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match clkbuf_regs_0_* [$load getName]]} {
          lappend found $load
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } else {
          lappend found $load
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The tree builder puts a chain of delay buffers ahead of each register group (the register
# tree and every gated tree) to meet the partitions, whose insertion it reads from their
# views, and at the top it misjudged both kinds: the register tree came out about 90 ps early
# and the gated cell pipeline about 110 ps late. Each group is brought within a tolerance of
# the target on its own: a late group loses the delay buffer nearest above it, as long as
# every sink below that buffer belongs to a late group, and an early group gets BUFx4
# stages at its root.
proc balance_clock_groups {clock_port target {tolerance 12.0}} {
  set block [ord::get_db_block]
  set removed 0
  set added 0
  for {set round 0} {$round < 64} {incr round} {
    set means [group_arrivals $clock_port]
    set changed 0
    dict for {name mean} $means {
      if {$mean - $target <= $tolerance} {
        continue
      }
      set root [$block findInst $name]
      set net [[group_root_input $root] getNet]
      set candidate ""
      for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
          break
        }
        if {[string match delaybuf_* [$driver getName]]} {
          set candidate $driver
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$candidate eq ""} {
        continue
      }
      set shared_ok 1
      foreach sink [clock_sinks_below $candidate] {
        set sink_name [$sink getName]
        if {![dict exists $means $sink_name] || [dict get $means $sink_name] - $target <= $tolerance} {
          set shared_ok 0
          break
        }
      }
      if {!$shared_ok} {
        continue
      }
      set candidate_name [$candidate getName]
      remove_buffers $candidate_name
      if {[$block findInst $candidate_name] ne "NULL"} {
        utl::error FLW 75 "the resizer kept the delay buffer $candidate_name"
      }
      incr removed
      set changed 1
      break
    }
    if {!$changed} {
      dict for {name mean} $means {
        if {$target - $mean <= $tolerance} {
          continue
        }
        set root [$block findInst $name]
        set pin [group_root_input $root]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$root getName]/[[$pin getMTerm] getName]] \
          -buffer_name ${clock_port}_balance_$added -net_name ${clock_port}_balance
        incr added
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  set means [group_arrivals $clock_port]
  dict for {name mean} $means {
    utl::info FLW 76 [format "%s group %s at %.1f ps against %.1f ps" $clock_port $name $mean $target]
  }
  utl::info FLW 74 [format "%s groups balanced in %d rounds: %d delay buffers removed, %d added" \
    $clock_port $round $removed $added]
}
