# Estimates the top's static drop on a database with the grid of flow/rsq/pdn.tcl, from the
# instance power of a sign-off run. The grid is rebuilt first when GRID is set, so that an
# older routed database can be judged with a new grid.
foreach name {DB POWER PARTITION_W TABLE_W OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "Error: $name is not set"
    exit 1
  }
}
read_db $::env(DB)
set block [ord::get_db_block]

# sheet resistances
# Sign-off takes the kit's values, and M8 and M9, which the platform leaves without one, at
# the 0.401 ohm a square of M7.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

if {[info exists ::env(GRID)]} {
  pdngen -ripup
  source $::env(GRID)
}

# instance power
# The power file names instances without the escapes of the database's names.
set stream [open $::env(POWER)]
gets $stream
set watts [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set watts $name $total
}
close $stream
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    incr found
    if {[dict get $watts $name] > 0} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    }
  }
}
puts "instances of the power file in the database: $found of [dict size $watts]"

# The power file gives a partition no power and a table SRAM only its Liberty figure, so both
# take the watts that sign-off gave them, which are passed in.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rsq_part {set_pdnsim_inst_power -inst [$inst getName] -power $::env(PARTITION_W)}
    fakeram_256x64 {set_pdnsim_inst_power -inst [$inst getName] -power $::env(TABLE_W)}
  }
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -voltage_file $::env(OUT).$net.csv
}
