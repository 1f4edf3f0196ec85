# usage: tclsh check/cell_compliance.tcl APPROVED_LIST NETLIST LEVEL [MACRO ...]

set slvt_cap_pct 28.0

if {[llength $argv] < 3} {
    puts stderr "usage: cell_compliance.tcl APPROVED_LIST NETLIST LEVEL \[MACRO ...\]"
    exit 2
}
lassign $argv approved_file netlist level
set macros [lrange $argv 3 end]

foreach path [list $approved_file $netlist] {
    if {![file readable $path]} {
        puts stderr "cannot read $path"
        exit 2
    }
}

set channel [open $approved_file]
set approved [dict create]
foreach cell [split [read $channel] \n] {
    if {$cell ne ""} {
        dict set approved $cell 1
    }
}
close $channel
if {[dict size $approved] == 0} {
    puts stderr "approved list $approved_file is empty"
    exit 2
}

# instances by master
set keywords {module endmodule input output inout wire reg assign supply0 supply1 parameter localparam tri defparam}
set modules {}
set counts [dict create]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;#]} $line -> name]} {
        lappend modules $name
        continue
    }
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(} $line -> master instance]} {
        if {$master ni $keywords} {
            dict incr counts $master
        }
    }
}
close $channel

if {[llength $modules] != 1} {
    puts stderr "$netlist holds [llength $modules] modules ($modules): the check needs one flat module"
    exit 2
}
if {[dict size $counts] == 0} {
    puts stderr "no instances found in $netlist"
    exit 2
}

# tally by class and Vt
set total 0
set logic 0
set slvt 0
set flops 0
set macro_count 0
set off_list {}
set by_vt [dict create L 0 R 0 SL 0]
dict for {master count} $counts {
    if {$master in $macros} {
        incr macro_count $count
        continue
    }
    incr total $count
    if {![dict exists $approved $master]} {
        lappend off_list [list $master $count]
    }
    # fill, decap and taps carry no logic and are left out of the Vt share
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr logic $count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr by_vt $vt $count
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops $count
    }
}
set slvt [dict get $by_vt SL]
set slvt_pct [expr {$logic > 0 ? 100.0 * $slvt / $logic : 0.0}]

# report
puts "cell compliance: $level ($netlist)"
puts [format "  %-28s %8d" "standard cells" $total]
puts [format "  %-28s %8d" "logic cells" $logic]
puts [format "  %-28s %8d" "flops" $flops]
puts [format "  %-28s %8d" "macros and blocks" $macro_count]
foreach vt {L R SL} {
    set count [dict get $by_vt $vt]
    puts [format "  %-28s %8d  %5.1f%%" "Vt $vt" $count [expr {$logic > 0 ? 100.0 * $count / $logic : 0.0}]]
}
set failed 0
if {[llength $off_list] > 0} {
    set failed 1
    puts "  cells off the approved list:"
    foreach item [lsort -index 0 $off_list] {
        puts [format "    %-32s %6d" {*}$item]
    }
}
if {$slvt_pct > $slvt_cap_pct} {
    set failed 1
    puts [format "  SLVT share %.1f%% is over the cap of %.0f%%" $slvt_pct $slvt_cap_pct]
}
if {$failed} {
    puts "FAIL $level"
    exit 1
}
puts "PASS $level"
