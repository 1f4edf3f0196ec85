set block $env(BLOCK)
set out_dir $env(OUT_DIR)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, all three flavors
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $out_dir/1_synth.v
link_design $block
read_sdc flow/$block/func.sdc

# ideal clocks and no wires, so this shows the logic depth only
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/reports/synth_setup.txt
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [format "%s synthesis at SS: worst slack %.1f ps, total negative %.1f ps" $block $worst $total]
puts $summary
set channel [open $out_dir/reports/synth_timing.txt w]
puts $channel $summary
close $channel
