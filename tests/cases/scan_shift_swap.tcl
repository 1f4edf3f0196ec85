read_db $::env(DATABASE)
set block [ord::get_db_block]

# the 400th flop of chains 3 and 4
set flops {}
set stream [open $::env(CHAIN_FILE)]
set chain ""
set position 0
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    set position 0
  } elseif {$chain in {3 4} && [incr position] == 400} {
    lappend flops [string trim $line]
  }
}
close $stream
if {[llength $flops] != 2} {
  error "chains 3 and 4 not found in $::env(CHAIN_FILE)"
}

# swap their scan inputs
set first [[$block findInst [lindex $flops 0]] findITerm SI]
set second [[$block findInst [lindex $flops 1]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped SI of [lindex $flops 0] and [lindex $flops 1]"

write_db $::env(OUT)
