set ::env(THREADS) 1
source flow/$::env(BLOCK)/setup.tcl
set out_dir $::env(OUT_DIR)
set chain_file $::env(CHAIN_FILE)
file mkdir $out_dir

read_db $::env(DATABASE)
set block [ord::get_db_block]

# netlist
write_verilog $out_dir/netlist.v

# models for blocks and physical-only cells
# A hardened block is a black box here, so its module has ports only and its scan_out bits float.
# The SRAMs are simulated by their own models from tb/.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set stream [open $out_dir/black_boxes.v w]
dict for {name master} $masters {
  set signal_terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend signal_terms $mterm
  }
  if {[string match fakeram_* $name] || ([llength $signal_terms] > 0 && ![$master isBlock])} {
    continue
  }

  set ports [dict create]
  foreach mterm $signal_terms {
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> port bit]} {
      set width [expr {$bit + 1}]
      if {[dict exists $ports $port]} {
        set width [expr {max($width, [lindex [dict get $ports $port] 1])}]
      }
      dict set ports $port [list $direction $width]
    } else {
      dict set ports [$mterm getName] [list $direction 0]
    }
  }
  if {[dict size $ports] == 0} {
    puts $stream "module $name;\nendmodule\n"
    continue
  }
  puts $stream "module $name ([join [dict keys $ports] {, }]);"
  dict for {port shape} $ports {
    lassign $shape direction width
    if {$width > 0} {
      puts $stream "  $direction \[[expr {$width - 1}]:0\] $port;"
    } else {
      puts $stream "  $direction $port;"
    }
  }
  puts $stream "endmodule\n"
}
close $stream

# chains
set expected [dict create]
dict for {clock numbers} $scan_chains {
  foreach chain $numbers {
    dict set expected $chain $clock
  }
}
set chains [dict create]
set flop_counts [dict create]
set current ""
set line_number 0
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) inversions (\d+)$} $line -> chain clock length inversions]} {
    if {[dict exists $chains $chain]} {
      utl::error CHK 1 "$chain_file:$line_number: chain $chain is listed twice"
    }
    if {![dict exists $expected $chain] || [dict get $expected $chain] ne $clock} {
      utl::error CHK 2 "$chain_file:$line_number: chain $chain on $clock is not in the scan settings of $design"
    }
    dict set chains $chain [list $clock $length $inversions]
    dict set flop_counts $chain 0
    set current $chain
  } elseif {$current ne "" && [regexp {^  (\S+)$} $line -> name]} {
    if {[$block findInst $name] eq "NULL"} {
      utl::error CHK 3 "$chain_file:$line_number: no instance $name in the database"
    }
    dict incr flop_counts $current
  } else {
    utl::error CHK 4 "$chain_file:$line_number: unparsed line '$line'"
  }
}
close $stream

dict for {chain clock} $expected {
  if {![dict exists $chains $chain]} {
    utl::error CHK 5 "chain $chain on $clock is missing from $chain_file"
  }
  lassign [dict get $chains $chain] clock length inversions
  set flops [dict get $flop_counts $chain]
  if {$flops != $length || $length == 0} {
    utl::error CHK 6 "chain $chain lists $flops flops against a length of $length"
  }
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error CHK 7 "$design has no port $port"
    }
  }
}

# testbench settings
set port_width 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    set port_width [expr {max($port_width, $bit + 1)}]
  }
}
set numbers [lsort -integer [dict keys $chains]]
set lengths {}
set parities {}
foreach chain $numbers {
  lassign [dict get $chains $chain] clock length inversions
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
}
set connections {}
foreach clock [dict keys $scan_chains] {
  lappend connections ".$clock\(shift_clk\)"
}
lappend connections {.scan_en(scan_en)} {.scan_in(scan_in)} {.scan_out(scan_out)}

set stream [open $out_dir/chains.svh w]
puts $stream "localparam int PORT_WIDTH = $port_width;"
puts $stream "localparam int CHAIN_COUNT = [llength $numbers];"
puts $stream "localparam int MAX_LENGTH = [tcl::mathfunc::max {*}$lengths];"
foreach {function values} [list chain_port $numbers chain_length $lengths chain_inverts $parities] {
  puts $stream "function automatic int $function\(input int index\);"
  puts $stream "  case (index)"
  set index 0
  foreach value $values {
    puts $stream "    $index: return $value;"
    incr index
  }
  puts $stream "    default: return -1;"
  puts $stream "  endcase"
  puts $stream "endfunction"
}
puts $stream "`define DESIGN_NAME \"$design\""
puts $stream "`define SCAN_DESIGN $design dut ([join $connections {, }]);"
close $stream

puts "scan chains of $design: [llength $numbers], lengths [join $lengths { }]"
