# Hold endpoints that repair_timing leaves (RSZ-0064) get whole-drive buffers at the
# endpoint pin, one a round, while the endpoint keeps its setup margin. No delay cell is on
# the approved list.
set ::hold_mend_count 0

# register data and scan inputs, and SRAM inputs, which need about 50 ps of hold at every corner
proc hold_endpoint {pin_name} {
  if {[regexp {/(D|SI)$} $pin_name]} {
    return 1
  }
  if {[string first / $pin_name] < 0} {
    return 0
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}

# Scan hops between two clock leaves move with the routing of both leaves (up to 40 ps at FF
# in the first pass), while a hop within one leaf keeps its skew, so only the first kind
# takes the scan hop margin.
proc scan_hop_between_leaves {pin_name} {
  if {![regexp {/SI$} $pin_name]} {
    return 0
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set source [driving_register [$iterm getNet]]
  return [expr {$source ne "" && [[$source findITerm CLK] getNet] ne [[[$iterm getInst] findITerm CLK] getNet]}]
}

proc mend_hold {margin parasitics {rounds 8} {accepts hold_endpoint}} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 20000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $pins $name] && [$accepts $name]} {
        dict set pins $name 1
      }
    }
    foreach name [dict keys $pins] {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] < 60.0} {
        continue
      }
      incr ::hold_mend_count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name hold_mend_$::hold_mend_count -net_name hold_mend_net_$::hold_mend_count
      incr inserted
    }
    incr total $inserted
    if {$inserted == 0} {
      break
    }
    # "extracted" keeps the parasitics read from a SPEF, and the new buffers' short wires
    # count as ideal
    if {$parasitics ne "extracted"} {
      estimate_parasitics -$parasitics
    }
  }
  utl::info FLW 60 [format "%s: %d hold buffers in %d rounds at a margin of %.0f ps, %d endpoints left under it, worst hold now %.1f ps" \
    $accepts $total $round $margin [dict size $pins] [sta::worst_slack -min]]
}
