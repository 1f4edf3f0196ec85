# usage, after the floorplan: source flow/scan/replace.tcl; replace_scan_flops {core_rst_n axi_rst_n} {}
# The two stages of the synchronizer behind each asynchronous port of the first argument, and flops whose names
# match a pattern of the second, keep their plain master and stay out of the chains.

# flops whose D pin is on the net, straight or through one buffer or inverter
proc flops_loading {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                set load_inst [$load getInst]
                if {[regexp {^(DFF|SDF)} [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $load_inst
                }
            }
        }
    }
    return $found
}

proc replace_scan_flops {async_ports excluded_patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        utl::error FLW 301 "[$block getName] has no scan_en net"
    }

    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|DH|DL|SDF)} $master]} {
            lappend flops $inst
        }
    }

    # synchronizer stages
    set synchronizers {}
    foreach port $async_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 305 "[$block getName] has no port $port"
        }
        set first_stages [flops_loading [$bterm getNet]]
        if {[llength $first_stages] == 0} {
            utl::error FLW 306 "no synchronizer flop is fed by $port"
        }
        foreach first $first_stages {
            lappend synchronizers [$first getName]
            foreach second [flops_loading [[$first findITerm QN] getNet]] {
                lappend synchronizers [$second getName]
            }
        }
    }
    utl::info FLW 307 "synchronizer flops kept out of the chains: $synchronizers"

    set replaced 0
    set kept 0
    foreach inst $flops {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set excluded [expr {$name in $synchronizers}]
        foreach pattern $excluded_patterns {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }
        if {[string match SDFH* $master]} {
            continue
        }
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R)$} $master -> drive vt]} {
            utl::error FLW 302 "$name is a $master, which has no scan twin"
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]

        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }

        # the scan twin has two more pins, so the master is replaced by a new instance of the same name
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr replaced
    }

    utl::info FLW 303 "$replaced flops replaced by SDFH, $kept kept out of the chains"
    if {$replaced == 0} {
        utl::error FLW 304 "no flop of [$block getName] was replaced"
    }
}
