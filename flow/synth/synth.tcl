yosys -import

set block $env(BLOCK)
set out_dir $env(OUT_DIR)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries at the slow corner
# flops come from LVT alone, and ABC chooses each gate's flavor by delay against the core_clk period
set vt_flavors {LVT RVT SLVT}
set cell_libs {}
foreach vt $vt_flavors {
    foreach family {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

set channel [open $env(CELLS_DIR)/dont_use.txt]
set dont_use_args {}
foreach cell [split [string trim [read $channel]] \n] {
    lappend dont_use_args -dont_use $cell
}
close $channel

# rtl
set slang_args [list --top $block --keep-hierarchy --ignore-assertions]
if {$block eq "rsq"} {
    lappend slang_args --blackboxed-module rsq_part
}
read_slang {*}$slang_args {*}$env(RTL_FILES)
hierarchy -check -top $block

# the partition is hardened and placed bare, so its black box instances drop the parameters that the reader gives them
if {$block eq "rsq"} {
    set parameters {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [tee -q -s result.string dump t:rsq_part]] {
        lappend parameters $name
    }
    foreach name [lsort -unique $parameters] {
        setparam -unset $name t:rsq_part
    }
}

# The four partition reset registers and the credit-ready register all load the synchronized
# core reset, and merged into one flop they would drive reset pins up to 280 um apart. Each
# bit is mapped to a flop of its own and kept, so that each can be placed by its partition.
if {$block eq "rsq"} {
    set reset_registers {rsq/w:partition_reset_n rsq_scheduler*/w:out_credit_ready}
    foreach wire $reset_registers {
        techmap $wire %ci1 t:\$dff t:\$sdff %u %i
        setattr -set keep 1 $wire %ci1 t:\$_DFF_P_ t:\$_SDFF_P*_ %u %i
    }
    select -assert-count 4 rsq/w:partition_reset_n %ci1 t:\$_DFF_P_ %i
    select -assert-count 1 rsq_scheduler*/w:out_credit_ready %ci1 t:\$_DFF_P_ t:\$_SDFF_P*_ %u %i
}

# generic synthesis
synth -top $block -flatten -noabc -extra-map $env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# flop names
# bits get their own wires first, so that every flop is named after the register bit that it holds
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic
setundef -zero
set clock_period_ps 1176
set abc_constraints $out_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
abc -D $clock_period_ps -script $env(FLOW_HOME)/scripts/abc_speed.script -constr $abc_constraints {*}$lib_args {*}$dont_use_args

# clean-up and ties
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
# the partition feedthrough is a plain wire in the rtl and gets real buffers here
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $out_dir/reports/synth_check.txt check -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
