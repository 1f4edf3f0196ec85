# Probe of runs/closure_7.rst: setup slack at SS at every input pin of the four partitions, as
# the top's sign-off reads it through the partition's SS view. Run from the checkout's root:
#   BUILD=<build> OUT=<file> sta -no_init -no_splash -threads 3 -exit <this file>
set build $::env(BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $build/rsq_part/rsq_part_ss.lib
read_verilog $build/rsq/7_eco.v
link_design rsq
read_spef $build/rsq/7_eco_ss.spef
read_sdc flow/rsq/func.sdc
set_propagated_clock [all_clocks]
set stream [open $::env(OUT) w]
foreach instance {u_part0 u_part1 u_part2 u_part3} {
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction==input"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
      puts $stream [format "%.2f %s" $slack [get_full_name $pin]]
    }
  }
}
close $stream
