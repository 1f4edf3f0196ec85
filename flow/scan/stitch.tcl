# usage, after global placement: source flow/scan/stitch.tcl; stitch_scan_chains {core_clk {0 1 2 3 4 5 6 7}} $build_dir/scan_chains.txt
# The first argument gives, for each clock port, the numbers of its chains. Chain c runs from port scan_in[c] to scan_out[c].

# the clock port behind a register clock pin, through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 311 "[$block getName] has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

proc stitch_scan_chains {chains chain_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # scan flops by clock
    set by_clock [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            utl::error FLW 312 "[$inst getName] is not placed"
        }
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {![dict exists $chains $clock]} {
            utl::error FLW 313 "[$inst getName] is clocked from '$clock', which has no chains"
        }
        lassign [$inst getLocation] x y
        dict lappend by_clock $clock [list $x $y $inst]
    }

    set channel [open $chain_file w]
    dict for {clock numbers} $chains {
        if {![dict exists $by_clock $clock]} {
            utl::error FLW 314 "no scan flop is clocked from $clock"
        }

        # Chains take equal shares of the flops in columns from west to east, and each column is
        # walked from south to north, so that links stay short.
        set flops [lsort -integer -index 0 [dict get $by_clock $clock]]
        set count [llength $flops]
        set chain_count [llength $numbers]
        for {set index 0} {$index < $chain_count} {incr index} {
            set chain [lindex $numbers $index]
            set first [expr {$index * $count / $chain_count}]
            set last [expr {($index + 1) * $count / $chain_count - 1}]
            set column [lsort -integer -index 1 [lrange $flops $first $last]]

            set net [scan_port_net $block "scan_in\[$chain\]"]
            set names {}
            foreach flop $column {
                set inst [lindex $flop 2]
                set scan_input [$inst findITerm SI]
                if {[$scan_input getNet] ne "NULL"} {
                    $scan_input disconnect
                }
                $scan_input connect $net
                set net [scan_output_net $block $inst]
                lappend names [$inst getName]
            }

            # scan_out is tied low in the rtl, so the port leaves the tie net for the last flop of its chain
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            if {$scan_out eq "NULL"} {
                utl::error FLW 315 "[$block getName] has no port scan_out\[$chain\]"
            }
            set old_net [$scan_out getNet]
            if {$old_net ne "NULL"} {
                $scan_out disconnect
                if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
                    foreach term [$old_net getITerms] {
                        set tie [$term getInst]
                        $term disconnect
                        if {[string match TIE* [[$tie getMaster] getName]]} {
                            odb::dbInst_destroy $tie
                        }
                    }
                    odb::dbNet_destroy $old_net
                }
            }
            $scan_out connect $net

            # every SDFH has QN only, so a bit is inverted once per flop along the chain
            puts $channel "chain $chain clock $clock length [llength $names] inversions [llength $names]"
            foreach name $names {
                puts $channel "  $name"
            }
            utl::info FLW 316 "scan chain $chain on $clock: [llength $names] flops"
        }
    }
    close $channel
}
