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
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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
  foreach pair $detached {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf x y net leaf_root
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf_root eq $root && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 41 "no ungated leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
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
proc build_clock_tree {sram_masters} {
  upsize_clock_gates ICGx5_ASAP7_75t_L
  set srams [detach_sram_clocks $sram_masters]
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none -repair_clock_nets
  attach_sram_clocks $srams
}
