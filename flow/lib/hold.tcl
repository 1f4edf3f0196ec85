# Hold endpoints that repair_timing leaves (RSZ-0064) get whole-drive buffers at the
# endpoint pin, one a round, while the endpoint keeps its setup margin. No delay cell is on
# the approved list.
set ::hold_mend_count 0

proc mend_hold {margin parasitics {rounds 8}} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[lsearch -exact $pins $name] >= 0 || ![regexp {/(D|SI)$} $name]} {
        continue
      }
      lappend pins $name
    }
    foreach name $pins {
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
  utl::info FLW 60 [format "%d hold buffers at %d endpoints in %d rounds, worst hold now %.1f ps" \
    $total [llength $pins] $round [sta::worst_slack -min]]
}
