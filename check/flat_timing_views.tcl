set ::env(THREADS) 1
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/platform.tcl
read_db $::env(DATABASE)

# Before routing there is no extraction, so wires are estimated from the placement.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/$::env(BLOCK).spef
write_verilog $::env(OUT_DIR)/$::env(BLOCK).v
