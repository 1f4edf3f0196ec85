set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# layout views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# timing views, one set per corner
source $platform_dir/liberty_suppressions.tcl
set corner_tag {ss SS tt TT ff FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz
                   OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
                   SEQ_${vt}_${tag}_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# approved cell list
set dont_use_file build/cells/dont_use.txt
if {![file exists $dont_use_file]} {
  utl::error FLW 1 "$dont_use_file is missing, run make cells first"
}
set stream [open $dont_use_file]
set dont_use [split [string trim [read $stream]] "\n"]
close $stream

set_thread_count $threads
