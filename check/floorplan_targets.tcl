set block_name $::env(BLOCK)
set ::env(THREADS) 1
source $::env(SETTINGS)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# routing layers
set expected_top [dict get {rsq_part 6 rsq 7} $block_name]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
  regexp {M(\d+)-M(\d+)} $layers -> lowest highest
  result "routing layers" [expr {$highest == $expected_top}] "$kind nets on $layers, top layer M$expected_top"
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set expected_supply [dict get {rsq_part M6 rsq M9} $block_name]
result "supply pins" [expr {$supply_layers eq $expected_supply}] "supply pins on [join $supply_layers ,], expected $expected_supply"

# macros, halos and keep-outs
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result "macro placement" [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "$name [$inst getPlacementStatus] at [um [$box xMin]] [um [$box yMin]]"
  if {$halo eq "NULL"} {
    result "macro halo" 0 "$name has no halo"
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set least [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
  result "macro halo" [expr {$least >= $macro_halo - 1e-6}] "$name halo $least um, at least $macro_halo"
  lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                         [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $cell $keepout]} {
      incr intruders
    }
  }
}
result "keep-outs" [expr {$intruders == 0}] "$intruders standard cells inside a macro halo"
set overlapping 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [overlaps [list [$a xMin] [$a yMin] [$a xMax] [$a yMax]] [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]} {
      incr overlapping
    }
  }
}
result "macro overlap" [expr {$overlapping == 0}] "[llength $macros] macros, [expr {$overlapping / 2}] overlapping pairs"

# pins
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box yMax] >= [$die yMax]} {return north}
  return inside
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc link_names {first last} {
  set names {}
  for {set link $first} {$link <= $last} {incr link} {
    lappend names "link_sop\[$link\]" "link_valid\[$link\]"
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend names "link_data\[[expr {64 * $link + $bit}]\]"
    }
  }
  return $names
}

if {$block_name eq "rsq_part"} {
  set side_rules {{link_(data|valid|sop)\[} north {^thru_in_} west {} east}
  set north_order [link_names 0 3]
} else {
  set side_rules {{^(link_|out_)} north {^(s_axi_|core_clk$|axi_clk$|core_rst_n$|axi_rst_n$|scan_)} south}
  set north_order [link_names 0 7]
  foreach lane {0 1} {
    lappend north_order "out_valid\[$lane\]"
    for {set bit 0} {$bit < 512} {incr bit} {
      lappend north_order "out_cell\[[expr {512 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend north_order "out_bitmap\[[expr {64 * $lane + $bit}]\]"
    }
  }
  lappend north_order "out_credit\[0\]" "out_credit\[1\]" out_credit_ready
  lappend north_order {*}[link_names 8 15]
}
set misplaced {}
set unplaced {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend unplaced $name
    continue
  }
  set side [pin_side $bterm]
  set wanted ""
  foreach {pattern edge} $side_rules {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
  if {$side eq "north"} {
    lappend north [list [lindex [pin_centre $bterm] 0] $name]
  }
}
result "pins placed" [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"
set north [lmap pin [lsort -integer -index 0 $north] {lindex $pin 1}]
result "pin order" [expr {$north eq $north_order}] "[llength $north] north pins against [llength $north_order] in the pin plan"

set height [expr {[$die yMax] - [$die yMin]}]
set width [expr {[$die xMax] - [$die xMin]}]
if {$block_name eq "rsq_part"} {
  set clock_y [lindex [pin_centre [$block findBTerm core_clk]] 1]
  # The clock pin stands at the south end of the east edge, where the top reaches the outer
  # copies' pins along the south channel (doc/plan.rst, Floorplan).
  result "clock pin" [expr {$clock_y < $height / 12}] "core_clk at [um $clock_y] um of [um $height]"
  set apart 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^thru_in_(.*)$} [$bterm getName] -> rest]} {
      set partner [$block findBTerm "cell_$rest"]
      if {[lindex [pin_centre $bterm] 1] != [lindex [pin_centre $partner] 1]} {
        incr apart
      }
    }
  }
  result "feedthrough pins" [expr {$apart == 0}] "$apart thru_in pins not level with their cell bus pin"
} else {
  set outside 0
  foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]]} {
      set x [lindex [pin_centre $bterm] 0]
      if {$x < $width / 3 || $x > 2 * $width / 3} {
        incr outside
      }
    }
  }
  result "output pins" [expr {$outside == 0}] "$outside output lane and credit pins outside the middle third"
}

# macro orientation
# every SRAM faces an open channel with its pin edge
set reach [expr {round((2 * $macro_halo + $sram_channel) * $dbu) - 1}]
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "R0"} {
    set strip [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$orient eq "MY"} {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    result "sram orientation" 0 "$name is $orient, pins must face east or west"
    continue
  }
  set blocked [expr {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlaps $strip [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
      set blocked 1
    }
  }
  result "sram orientation" [expr {!$blocked}] "$name $orient, pin edge facing a channel of $sram_channel um"
}
if {$block_name eq "rsq"} {
  foreach {name orient} {u_part0 R0 u_part1 R0 u_part2 MY u_part3 MY} {
    set inst [$block findInst $name]
    result "partition orientation" [expr {$inst ne "NULL" && [$inst getOrient] eq $orient}] "$name, expected $orient"
  }
}

# outline and utilization
if {$block_name eq "rsq_part"} {
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  foreach keepout $keepouts {
    set x0 [expr {max([lindex $keepout 0], [$core xMin])}]
    set y0 [expr {max([lindex $keepout 1], [$core yMin])}]
    set x1 [expr {min([lindex $keepout 2], [$core xMax])}]
    set y1 [expr {min([lindex $keepout 3], [$core yMax])}]
    set free [expr {$free - double($x1 - $x0) * ($y1 - $y0)}]
  }
  # placement repair and legalization move the figure by up to three points
  set utilization [expr {100.0 * $cells / $free}]
  result "utilization" [expr {abs($utilization - 100 * $target_utilization) <= 3.0}] \
    [format "%.1f%%, target %.0f%% within 3 points" $utilization [expr {100 * $target_utilization}]]
} else {
  set gaps {}
  set ratio [expr {double($width) / $height}]
  result "outline" [expr {$ratio >= 2.7 && $ratio <= 3.3}] [format "%.1f x %.1f um, %.2f:1, long edge north" [um $width] [um $height] $ratio]
  set edges {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set box [[$block findInst $name] getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
    lappend gaps [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]
  }
  set edges [lsort -integer -index 0 $edges]
  lappend gaps [expr {[lindex $edges 0 0] - [$die xMin]}] \
               [expr {[lindex $edges 1 0] - [lindex $edges 0 1]}] \
               [expr {[lindex $edges 3 0] - [lindex $edges 2 1]}] \
               [expr {[$die xMax] - [lindex $edges 3 1]}]
  set widest [um [tcl::mathfunc::max {*}$gaps]]
  result "channels" [expr {$widest <= 12.0 && [tcl::mathfunc::min {*}$gaps] >= 0}] "widest channel $widest um, at most 12"
}

# scan chains
# A chain runs from scan_in[i] through SI and QN of each scan flop, past buffers and inverters,
# to scan_out[i]. A partition's chain is followed from its scan_in pin to its scan_out pin.
proc next_links {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[next_links [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list block $inst $chain]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
set expected_chains [dict get {rsq_part 8 rsq 41} $block_name]
result "scan chain count" [expr {[llength $chains] == $expected_chains}] "[llength $chains] chains, expected $expected_chains"
set stitched 0
foreach chain $chains {
  regexp {\[(\d+)\]} $chain -> index
  set net [[$block findBTerm $chain] getNet]
  set length 0
  set through {}
  set ending "no driver"
  while {$net ne "NULL"} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set ending "[llength $links] successors after $length flops"
      break
    }
    lassign [lindex $links 0] kind object block_chain
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "block"} {
      # chain 8p+c of the top is chain c of partition p
      regexp {(\d+)$} [$object getName] -> part
      if {$index != 8 * $part + $block_chain} {
        set ending "[$object getName] chain $block_chain"
        break
      }
      lappend through [$object getName]
      set net [[$object findITerm "scan_out\[$block_chain\]"] getNet]
      continue
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  incr stitched $length
  result "scan chain" [expr {$ending eq "scan_out\[$index\]" && ($length > 0 || [llength $through] > 0)}] \
    "$chain, $length flops [expr {[llength $through] ? "through $through " : ""}]ends at $ending"
}
result "scan coverage" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"

if {$failures > 0} {
  puts "floorplan targets: $failures failed"
  exit 1
}
puts "floorplan targets: all passed"
