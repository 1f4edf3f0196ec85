# the instance that drives a net, or "" where a port or nothing does
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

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
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_port_registers]
  set leaf [odb::dbNet_create $block clknet_port_registers]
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
