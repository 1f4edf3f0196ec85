# usage, after the clock tree and before timing repair:
#   source flow/scan/restitch.tcl; restitch_scan_chains {core_clk {0 1 2 3 4 5 6 7}} $build_dir/scan_chains.txt
# The chains of each clock port are stitched again in the order of its clock tree, so that
# most hops join two flops on one leaf buffer and need no hold buffer. The tree is walked
# depth first from the clock port; at each net the branches are taken nearest first from the
# last flop, and the flops of a leaf nearest first from it. The walk is then cut into the
# clock's chains of equal length. The ports and their buffers stay; repair buffers that only
# served the old links are removed.

proc restitch_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc restitch_nearest {items x y} {
  # items: {x y payload}; returns the payloads, nearest first from x y and then from each one taken
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y payload
    lappend order $payload
  }
  return $order
}

# depth-first walk of the clock tree below net; appends scan flops to the list named by order_var
proc restitch_walk {net order_var cursor_var depth} {
  upvar #0 $order_var order
  upvar #0 $cursor_var cursor
  if {$depth > 64} {
    utl::error FLW 320 "clock tree deeper than 64 levels at [$net getName]"
  }
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$inst getLocation] x y
      lappend branches [list $x $y [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend branches [list $x $y [$output getNet]]
      }
    }
  }
  lassign $cursor x y
  foreach inst [restitch_nearest $flops $x $y] {
    lappend order $inst
    set cursor [$inst getLocation]
  }
  while {[llength $branches] > 0} {
    lassign $cursor x y
    set next [lindex [restitch_nearest $branches $x $y] 0]
    set index [lsearch -index 2 -exact $branches $next]
    set branches [lreplace $branches $index $index]
    restitch_walk $next $order_var $cursor_var [expr {$depth + 1}]
  }
}

# the net that feeds the first flop of a chain: the port's net, or its input buffer's output
proc restitch_head_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 321 "[$block getName] has no connected port $port"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [string match input* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# the pin that the last flop of a chain drives: the output buffer's input, or the port itself
proc restitch_tail_pin {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 322 "[$block getName] has no port $port"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [string match output* [$inst getName]]} {
          return [list iterm [$inst findITerm A]]
        }
      }
    }
  }
  return [list bterm $bterm]
}

# buffers left with no load, repeated until none is left
proc restitch_remove_orphans {} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {1} {incr round} {
    set orphans {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match BUF* $name] || [string match clk* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} {
        lappend orphans [list $inst ""]
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
          break
        }
      }
      if {!$loaded} {
        lappend orphans [list $inst $net]
      }
    }
    if {[llength $orphans] == 0} {
      break
    }
    if {$round == 16} {
      utl::error FLW 327 "[llength $orphans] unloaded buffers are left, [lindex $orphans 0 0] first"
    }
    # The resizer removes them, so that its own view of the netlist stays whole; removing
    # them through odb or the timer's network crashed the next repair_design.
    set names {}
    foreach pair $orphans {
      lappend names [[lindex $pair 0] getName]
    }
    remove_buffers {*}$names
    incr removed [llength $names]
  }
  return $removed
}

proc restitch_scan_chains {chains chain_file} {
  set block [ord::get_db_block]
  set channel [open $chain_file w]
  set hops_on_leaf 0
  set hops 0
  dict for {clock numbers} $chains {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 323 "[$block getName] has no connected clock port $clock"
    }
    set ::restitch_order {}
    set ::restitch_cursor [list 0 0]
    restitch_walk [$port getNet] ::restitch_order ::restitch_cursor 0

    # every scan flop of this clock must be on the walk
    set walked [llength $::restitch_order]
    set on_walk [dict create]
    foreach inst $::restitch_order {
      dict set on_walk [$inst getName] 1
    }
    set missing 0
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_walk [$inst getName]]} {
        if {[scan_clock_root [$inst findITerm CLK]] eq $clock} {
          incr missing
        }
      }
    }
    if {$missing > 0} {
      utl::error FLW 324 "$missing scan flops of $clock are not on its clock tree walk"
    }

    set chain_count [llength $numbers]
    for {set index 0} {$index < $chain_count} {incr index} {
      set chain [lindex $numbers $index]
      set first [expr {$index * $walked / $chain_count}]
      set last [expr {($index + 1) * $walked / $chain_count - 1}]
      set net [restitch_head_net $block "scan_in\[$chain\]"]
      set tail [restitch_tail_pin $block "scan_out\[$chain\]"]
      set names {}
      set previous_leaf ""
      foreach inst [lrange $::restitch_order $first $last] {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
          $scan_input disconnect
        }
        $scan_input connect $net
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne ""} {
          incr hops
          if {$leaf eq $previous_leaf} {
            incr hops_on_leaf
          }
        }
        set previous_leaf $leaf
        set net [scan_output_net $block $inst]
        lappend names [$inst getName]
      }
      lassign $tail kind pin
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      puts $channel "chain $chain clock $clock length [llength $names] inversions [llength $names]"
      foreach name $names {
        puts $channel "  $name"
      }
      utl::info FLW 325 "scan chain $chain on $clock: [llength $names] flops in clock tree order"
    }
  }
  close $channel
  set removed [restitch_remove_orphans]
  utl::info FLW 326 [format "%d of %d scan hops join two flops on one clock leaf; %d buffers of the old links removed" \
    $hops_on_leaf $hops $removed]
}
