# PATHS
set platform_dir /opt/orfs/flow/platforms/asap7
# FLOW_BUILD moves a trial run's databases out of build/flow.
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set func_sdc constraints/avellino_fps_func.sdc
set shift_sdc constraints/avellino_fps_shift.sdc
file mkdir $build_dir/reports

# LIBRARIES
# Slow corner only: the flow times at SS, 0.63 V, 100 C, as sign-off's slow corner does.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram7_256x256.lef]
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x256.lib

# CELLS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx4_ASAP7_75t_L

# ROUTING
# Signals use M1 to M7; M8 and M9 carry the supply mesh only.
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# The first detailed route left most of its markers on M2 (end-of-line keep-outs) and
# M3 (spacing) while M4 to M7 stayed under 21% used, so M2 and M3 give up more of
# their tracks to the pins. M7 keeps the platform's 0.25 on top of the SoC bus.
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M7 0.25
}

# FLOORPLAN TARGETS
# The outline was frozen with the RTL at 53% and 4:3 (die 262.656 x 198.720 um), and
# later netlists are placed in it as they come.
set target_utilization 0.53
set aspect_ratio [expr {3.0 / 4.0}]
set frozen_core_width 258.336
set frozen_core_height 194.400
set lane_density 0.60
set macro_halo 2.0
set west_strip 12.0
set table_channel 14.0
set min_band 10.0

# SCAN
set chain_count 16
set cfg_chain 0

proc read_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# Every stage reads the constraints through this, so that a constraint that matches
# nothing stops the flow instead of passing as a warning.
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set misses [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log]
  if {[llength $misses]} {
    error "$sdc: [llength $misses] warnings while reading, first: [lindex $misses 0]"
  }
}

proc set_parasitics_model {} {
  source $::platform_dir/setRC.tcl
  # The platform's clock wire (51 ohm/um) is far from M5, where the tree's trunks run.
  set_wire_rc -clock -layer M5
  # The extraction rules' values, so that the supply mesh has a resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.6e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.6e-1
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints $::func_sdc
  set_parasitics_model
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "saved $::build_dir/$name.odb"
}
