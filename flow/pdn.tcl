source flow/settings.tcl

read_libraries
read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 and M6 straps at the rails' spacing, and a mesh of
# M7, M8 and M9 that carries the supply. The M9 straps are the block's supply pins.
# The M7 straps stand in the two thirds of each 21.504 um period that the SoC bus leaves
# free, so the bus stripes stay clear of supply metal. Fed at the SoC's bumps instead of
# along their whole length, 1.6 um straps on M8 and M9 dropped 3.49% on VDD. M8 takes
# its widest wire (2.0 um) and M9 4.0 um, the most that lies under a bump's pad beside
# the other rail's strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 21.504 -offset 2.84
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 8.752 -pitch 21.504 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 6.752 -pitch 21.504 -offset 4.0

# The DRC deck wants 45 nm between V6 and V7 cuts and a wider V8 pitch than pdngen's
# default arrays, so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. The core grid's M5 straps run
# over them, and these grids drop the vias from M5 down to the bars.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
