# usage: tclsh flow/cells/approved.tcl OUT_DIR  (FLOW_HOME set)

set platform $env(FLOW_HOME)/platforms/asap7
set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: approved.tcl OUT_DIR"
    exit 2
}
file mkdir $out_dir

# the kit is the three Vt flavors that the platform loads
set flavors {L R SL}

proc open_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    return $channel
}

# macros, classes and signal inputs from the LEF
set kit_cells {}
foreach flavor $flavors {
    set lef_file $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    set channel [open_text $lef_file]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
            lappend kit_cells $cell
            set cell_flavor($cell) $flavor
            set inputs($cell) 0
            set lef_class($cell) ""
            set pin ""
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^  CLASS\s+([^;]+);} $line -> class]} {
            set lef_class($cell) [string trim $class]
        } elseif {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s+DIRECTION\s+INPUT} $line]} {
            incr inputs($cell)
        } elseif {[regexp "^END\\s+$cell" $line]} {
            set cell ""
        }
    }
    close $channel
}
if {[llength $kit_cells] == 0} {
    puts stderr "no cells read from the LEF under $platform/lef"
    exit 1
}

# storage elements from the Liberty of the slow corner
foreach flavor $flavors {
    set lib_files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_SS_nldm_2*.lib*]
    if {[llength $lib_files] == 0} {
        puts stderr "no Liberty found for flavor $flavor"
        exit 1
    }
    foreach lib_file $lib_files {
        set channel [open_text $lib_file]
        set cell ""
        set group ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> cell]} {
                set group ""
            } elseif {$cell eq ""} {
                continue
            } elseif {[regexp {clock_gating_integrated_cell} $line]} {
                set storage($cell) clock_gate
            } elseif {[regexp {^\s*(ff|latch)\s*\(} $line -> group]} {
                if {![info exists storage($cell)]} {
                    set storage($cell) $group
                }
                set async($cell) 0
            } elseif {$group ne "" && [regexp {^\s*(clear|preset)\s*:} $line]} {
                set async($cell) 1
            } elseif {$group ne "" && [regexp {^\s*clocked_on\s*:\s*"([^"]+)"} $line -> edge]} {
                set clock_edge($cell) $edge
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^)"]+)"?\s*\)} $line -> pin_name]} {
                set group ""
                lappend lib_pins($cell) $pin_name
            }
        }
        close $channel
    }
}

# scan twins: a plain flop can be swapped only for a scan flop with the same edge and outputs and no set or clear
proc flop_signature {cell} {
    set outputs [lsort [lsearch -all -inline -regexp $::lib_pins($cell) {^Q}]]
    return "$::clock_edge($cell) $outputs $::async($cell)"
}
set scan_signatures {}
foreach cell $kit_cells {
    if {[info exists storage($cell)] && $storage($cell) eq "ff" && "SI" in $lib_pins($cell)} {
        lappend scan_signatures [flop_signature $cell]
    }
}

# removal rules
set approved {}
set removed {}
foreach cell $kit_cells {
    set base [lindex [split $cell _] 0]
    set physical [expr {$lef_class($cell) in {"CORE SPACER" "CORE WELLTAP"}}]
    set kind [expr {[info exists storage($cell)] ? $storage($cell) : "logic"}]
    set reasons {}

    if {!$physical && [regexp {x(\d*p\d+)[A-Za-z]*$} $base -> drive]} {
        lappend reasons "fractional drive x$drive"
    }
    if {[regexp {^(AOI|OAI)\d} $base] && $inputs($cell) >= 6} {
        lappend reasons "AOI or OAI of $inputs($cell) inputs"
    }
    if {$kind eq "latch"} {
        lappend reasons "latch outside a clock gate"
    }
    if {$cell_flavor($cell) eq "SL" && $kind ne "logic"} {
        lappend reasons "SLVT [string map {ff flop _ " "} $kind]"
    }
    # DFFHQx4 is where Yosys maps every flop by default, and SDFH has QN only, so such a flop could never join a chain
    if {$kind eq "ff" && "SI" ni $lib_pins($cell) && [flop_signature $cell] ni $scan_signatures} {
        lappend reasons "flop without a scan twin"
    }

    if {[llength $reasons] == 0} {
        lappend approved $cell
    } else {
        lappend removed [list $cell [join $reasons ", "]]
    }
}

# lists
set channel [open $out_dir/approved.txt w]
puts $channel [join [lsort $approved] \n]
close $channel

set channel [open $out_dir/dont_use.txt w]
puts $channel [join [lsort [lmap item $removed {lindex $item 0}]] \n]
close $channel

set channel [open $out_dir/removed.txt w]
foreach item [lsort -index 0 $removed] {
    puts $channel [format "%-32s %s" {*}$item]
}
close $channel

# summary by rule and family
foreach item $removed {
    foreach reason [split [lindex $item 1] ,] {
        regsub {x\d*p\d+} [string trim $reason] {x<fraction>} rule
        regsub {of \d+ inputs} $rule {of six or more inputs} rule
        dict incr by_rule $rule
    }
}
foreach cell $approved {
    regexp {^([A-Z]+)} $cell -> family
    dict incr by_family $family
}
puts "kit cells: [llength $kit_cells], approved: [llength $approved], removed: [llength $removed]"
dict for {rule count} $by_rule {
    puts [format "  removed %5d  %s" $count $rule]
}
puts "approved by family:"
dict for {family count} [lsort -stride 2 -index 0 $by_family] {
    puts [format "  %-10s %4d" $family $count]
}
