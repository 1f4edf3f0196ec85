# Compares, for each output of a block, the early arrival that flat timing takes with the
# late arrival without derate that write_timing_model puts into the block's view (doc/plan.rst,
# "Partition views at the top"). A top that derates the view's delays early by D reads hold
# from an output no better than flat timing where D is at most the ratio of the two. The check
# passes when the smallest ratio over the block's outputs, rise and fall apart, is at least the
# early derate that the top's functional SDC gives the views, or DERATE where that is set.
#
# BLOCK=rsq_part CORNER=ss DATABASE=build/rsq_part/7_eco.odb SPEF=build/rsq_part/7_eco_ss.spef OUT_DIR=...
#   openroad -no_init -exit check/view_derate.tcl
# Exit 0 with VIEW-DERATE PASS, 1 with VIEW-DERATE FAIL, 2 when it can't judge.
proc judge_error {message} {
  puts "VIEW-DERATE FAIL $::env(BLOCK) $::env(CORNER): $message"
  exit 2
}

if {[info exists ::env(DERATE)]} {
  set derate $::env(DERATE)
} else {
  set stream [open flow/rsq/func.sdc]
  set text [read $stream]
  close $stream
  set pattern {\nset_timing_derate -early -cell_delay ([0-9.]+) \[get_lib_cells -quiet \*/rsq_part\]}
  if {![regexp $pattern $text -> derate]} {
    judge_error "flow/rsq/func.sdc gives the partition views no early cell derate"
  }
}
if {![string is double -strict $derate] || $derate <= 0.0 || $derate > 1.0} {
  judge_error "derate '$derate' is not a number in (0, 1]"
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
# The view's own session (flow/lib/abstract.tcl): one corner, the SDC without its driving
# cells, and the extraction that make names.
foreach input {DATABASE SPEF} {
  if {![file exists $::env($input)]} {
    judge_error "$::env($input) is missing"
  }
}
source flow/$::env(BLOCK)/setup.tcl
set corners [list $::env(CORNER)]
source flow/lib/platform.tcl
source flow/lib/stage.tcl
set ::timing_view 1
open_block $::env(DATABASE)
set block_name $::env(BLOCK)
set stage [file rootname [file tail $::env(DATABASE)]]
set spef $::env(SPEF)
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# A view's arc from an input holds the path alone, so every input is given 0 ps outside at
# both ends: the arrival at an output reached from an input is then that path.
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_names [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs

# the pin that drives each output port
set drivers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$bterm getName] [get_pins [$iterm getName /]]
    }
  }
}
if {[llength $drivers] == 0} {
  judge_error "no output port of $block_name has a driver"
}

proc arrivals {drivers kind} {
  set result {}
  foreach {port pin} $drivers {
    set rise [get_property $pin arrival_${kind}_rise]
    set fall [get_property $pin arrival_${kind}_fall]
    dict set result $port [list $rise $fall]
  }
  return $result
}

# the timing graph is built by the first full search
sta::worst_slack_cmd min
set early [arrivals $drivers min]
unset_timing_derate
sta::worst_slack_cmd max
set late [arrivals $drivers max]

set ratios {}
set skipped 0
foreach {port pin} $drivers {
  foreach e [dict get $early $port] l [dict get $late $port] edge {rise fall} {
    if {![string is double -strict $e] || ![string is double -strict $l] || $l < 20.0} {
      incr skipped
      continue
    }
    lappend ratios [list [expr {$e / $l}] $port $edge $e $l]
  }
}
if {[llength $ratios] == 0} {
  judge_error "no output of $block_name has a clocked arrival"
}
set ratios [lsort -real -index 0 $ratios]
set count [llength $ratios]
file mkdir $::env(OUT_DIR)
set report [open $::env(OUT_DIR)/view_derate.rpt w]
puts $report [format "%s %s at %s, early derate %.3f: %d output edges with a late arrival of 20 ps or more, %d left out" \
  $block_name $stage $::env(CORNER) $derate $count $skipped]
puts $report "early derated / late without derate, smallest first"
foreach quantile {0.0 0.01 0.1 0.5 1.0} {
  set index [expr {min($count - 1, int($quantile * $count))}]
  lassign [lindex $ratios $index] ratio port edge e l
  puts $report [format "  %4.0f%%  %.4f  %s %s  early %.1f ps  late %.1f ps" \
    [expr {$quantile * 100}] $ratio $port $edge $e $l]
}
puts $report "smallest 10:"
foreach entry [lrange $ratios 0 9] {
  lassign $entry ratio port edge e l
  puts $report [format "  %.4f  %s %s  early %.1f ps  late %.1f ps" $ratio $port $edge $e $l]
}
close $report
set smallest [lindex $ratios 0]
lassign $smallest ratio port edge e l
set line [format "%s %s %s: smallest ratio %.4f (%s %s, early %.1f ps, late %.1f ps) against the views' early derate %.3f" \
  $block_name $stage $::env(CORNER) $ratio $port $edge $e $l $derate]
if {$ratio >= $derate} {
  puts "VIEW-DERATE PASS $line"
  exit 0
}
puts "VIEW-DERATE FAIL $line"
exit 1
