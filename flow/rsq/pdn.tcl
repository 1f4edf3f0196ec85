add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# partition supply rows
# The M8 straps are laid over the partitions' M6 pin rows, the VSS strap below its row and
# the VDD strap above, so that the M7 straps carry each row's current about 1 um.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set part_master [[ord::get_db] findMaster rsq_part]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $part_master} {
    set part_y [lindex [$inst getLocation] 1]
    break
  }
}
foreach net {VDD VSS} {
  set rows {}
  foreach mpin [[$part_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend rows [expr {double($part_y + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
      }
    }
  }
  set row($net) [tcl::mathfunc::min {*}$rows]
}
if {$row(VSS) > $row(VDD)} {
  utl::error FLW 32 "the partition's lowest VSS row lies above its VDD row"
}
set core_y [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu}]
set row_offset [expr {(2.4 - ($row(VDD) - $row(VSS))) / 2}]
set m8_offset [expr {fmod($row(VSS) - $row_offset - $core_y, 5.4)}]

# top region rails and straps, and the mesh over the die
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset [format %.3f $m8_offset]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules of the kit's deck, so the cut
# pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions, M7 straps of their own joined to the M6 pins
# Sign-off joins a partition's load to its M6 pins on the partition's vertical centre line,
# so a pair of straps each side of that line carries most of the partition's current. The
# other pairs keep the pitch of the top region.
set part_centre [expr {double([$part_master getWidth]) / $dbu / 2}]
define_pdn_grid -macro -name partition -cells rsq_part -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 \
  -offset [format %.3f [expr {fmod($part_centre - 1.344, 10.8)}]]
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 \
  -offset [format %.3f [expr {$part_centre + 0.448}]] -number_of_straps 1
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# group tables, fed from the M5 straps that cross their M4 rails
define_pdn_grid -macro -name table -cells fakeram_256x64 -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid table -layers {M4 M5}

pdngen
