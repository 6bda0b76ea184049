set_voltage_domain -power VDD -ground VSS

# top region
# rails on M1 and M2, M5 and M6 straps, and M7 over the whole die carries the supply pins
# the partitions obstruct M1 to M6, so only the M7 straps cross them
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $m5_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $m6_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $m7_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $m7_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart against the deck's 45, so the cuts get an explicit pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
# M5 straps over each macro land on its M4 supply stripes
set memory_cells {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {$master in $macros} {
    lappend memory_cells $master
  }
}
define_pdn_grid -name memories -macro -cells $memory_cells -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $m5_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid memories -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $memory_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# partitions
# the partition's own M6 straps are its supply pins, and the top's M7 straps drop onto them
define_pdn_grid -name partitions -macro -cells $partition -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
