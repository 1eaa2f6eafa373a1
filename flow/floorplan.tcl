source flow/settings.tcl

# DESIGN
read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design avellino_fps
read_constraints $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc clean_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# MACROS BY NAME
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [clean_name $inst]
  if {[regexp {^g_lane\[([0-3])\]\.u_bank([01])/u_macro$} $name -> lane bank]} {
    set bank_macro($lane,$bank) $inst
  } elseif {[regexp {^u_table_(lo|hi)/u_macro$} $name -> half]} {
    set table_macro($half) $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
if {[array size bank_macro] != 8 || [array size table_macro] != 2} {
  error "expected 8 bank and 2 table macros, found [array size bank_macro] and [array size table_macro]"
}

set bank_master [$bank_macro(0,0) getMaster]
set table_master [$table_macro(lo) getMaster]
set bank_width [um [$bank_master getWidth]]
set macro_height [um [$bank_master getHeight]]
set table_width [um [$table_master getWidth]]

# SYNTHESIZED AREA
# A lane's cells are the instances under g_datapath[l].u_lane, counted with each flop
# as the scan flop that replaces it, since the swap comes before placement.
set cell_area 0.0
set macro_area 0.0
foreach lane {0 1 2 3} {
  set lane_area($lane) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^g_datapath\[([0-3])\]\.u_lane/} [clean_name $inst] -> lane]} continue
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set lane_area($lane) [expr {$lane_area($lane) + $area}]
}

# OUTLINE
set core_width $frozen_core_width
set core_height $frozen_core_height

# LANE TILES
# Each channel holds its lane at 60% density between the two halos.
set tile_gap [expr {2 * $macro_halo}]
foreach lane {0 1 2 3} {
  set usable [expr {$lane_area($lane) / ($lane_density * $macro_height)}]
  set channel($lane) [snap_up [expr {max($usable, 4.0) + 2 * $macro_halo}] 0.432]
  set tile_width($lane) [expr {2 * $bank_width + $channel($lane)}]
}

# Two rows of tiles need a band of at least 10 um between them, otherwise they stand
# in one row on the south edge and the core is widened until the row and the table fit.
set band [expr {$core_height - 2 * $macro_height}]
if {$band >= $min_band} {
  set tile_rows {{0 1} {2 3}}
} else {
  set tile_rows {{0 1 2 3}}
}
set row_width 0.0
foreach row $tile_rows {
  set width [expr {[llength $row] - 1}]
  set width [expr {$width * $tile_gap}]
  foreach lane $row {
    set width [expr {$width + $tile_width($lane)}]
  }
  set row_width [expr {max($row_width, $width)}]
}
set east_region_min 20.0
set needed_width [expr {$west_strip + $row_width + $tile_gap + 2 * $table_width + $table_channel + $east_region_min}]
if {$core_width < $needed_width} {
  error [format "the tiles and the table need a core %.1f um wide, the frozen outline has %.1f" $needed_width $core_width]
}

set margin 2.16
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# In a tile, bank 0 is mirrored so that its pins face east into the channel and bank 1
# faces west. The north row is flipped as well, so that every macro's clock, address and
# enable pins (at the top edge of an unflipped macro) face the band between the rows.
proc place_block {inst x y orientation} {
  set x [snap_up $x 0.054]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  # place_macro puts the pins on the M4 tracks. A flipped macro on the north edge can
  # be pushed past the core that way, so it goes one track lower.
  if {[[$inst getBBox] yMax] > [[$::block getCoreArea] yMax]} {
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y - [dbu 0.048]}]
  }
  $inst setPlacementStatus FIRM
  set halo [dbu $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set row_index 0
foreach row $tile_rows {
  set north [expr {$row_index == 1}]
  set y [expr {$north ? $core_uy - $macro_height : $core_ly}]
  set x [expr {$core_lx + $west_strip}]
  foreach lane $row {
    place_block $bank_macro($lane,0) $x $y [expr {$north ? "R180" : "MY"}]
    set channel_lx($lane) [um [[$bank_macro($lane,0) getBBox] xMax]]
    place_block $bank_macro($lane,1) [expr {$channel_lx($lane) + $channel($lane)}] $y [expr {$north ? "MX" : "R0"}]
    set channel_ux($lane) [um [[$bank_macro($lane,1) getBBox] xMin]]
    set channel_north($lane) $north
    set x [expr {[um [[$bank_macro($lane,1) getBBox] xMax]] + $tile_gap}]
  }
  set tiles_east [expr {$x - $tile_gap}]
  incr row_index
}

# The bucket table's halves face each other across their channel on the north edge,
# back to back with the last tile, pins down towards the bucket manager.
set table_lx [expr {$tiles_east + $tile_gap}]
set table_y [expr {$core_uy - $macro_height}]
place_block $table_macro(lo) $table_lx $table_y R180
set table_lx [um [[$table_macro(lo) getBBox] xMin]]
set table_channel_lx [um [[$table_macro(lo) getBBox] xMax]]
place_block $table_macro(hi) [expr {$table_channel_lx + $table_channel}] $table_y MX
set table_channel_ux [um [[$table_macro(hi) getBBox] xMin]]
set table_ux [um [[$table_macro(hi) getBBox] xMax]]

# LANE REGIONS
# Global placement keeps each lane's cells in its channel and other cells out. Without
# this the placer pulled the south lanes a whole tile east, towards the selector and
# splitter. The placement stage releases the regions before legalization.
foreach lane {0 1 2 3} {
  set bank0 [$bank_macro($lane,0) getBBox]
  set bank1 [$bank_macro($lane,1) getBBox]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$bank0 xMax] + [dbu $macro_halo]}] [$bank0 yMin] \
    [expr {[$bank1 xMin] - [dbu $macro_halo]}] [$bank0 yMax]
  odb::dbGroup_create $region lane_$lane
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# KEEP-OUTS
# Soft blockages over the open end of every channel keep the placer from packing the
# mouth, where the lane's wires and the macros' control pins come together.
set mouth_depth 5.0
proc soft_blockage {lx ly ux uy} {
  set blockage [odb::dbBlockage_create $::block [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
  $blockage setSoft
}
foreach lane {0 1 2 3} {
  set lx [expr {$channel_lx($lane) + $macro_halo}]
  set ux [expr {$channel_ux($lane) - $macro_halo}]
  if {$channel_north($lane)} {
    soft_blockage $lx [expr {$core_uy - $macro_height}] $ux [expr {$core_uy - $macro_height + $mouth_depth}]
  } else {
    soft_blockage $lx [expr {$core_ly + $macro_height - $mouth_depth}] $ux [expr {$core_ly + $macro_height}]
  }
}
soft_blockage [expr {$table_channel_lx + $macro_halo}] $table_y \
  [expr {$table_channel_ux - $macro_halo}] [expr {$table_y + $mouth_depth}]

# SOC BUS ON M7
# The top level runs its camera-to-NPU bus over the block on a third of the M7 tracks:
# a 112-track stripe in every 336 tracks (7.168 um in 21.504 um), across the whole die.
set m7 [[$db getTech] findLayer M7]
set bus_period 21.504
set bus_width 7.168
set bus_offset [expr {$bus_period - $bus_width}]
set die [$block getDieArea]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
for {set x $bus_offset} {$x < $die_ux} {set x [expr {$x + $bus_period}]} {
  odb::dbObstruction_create $block $m7 [dbu $x] 0 [dbu [expr {min($x + $bus_width, $die_ux)}]] [dbu $die_uy]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
$block setMinRoutingLayer [[[$db getTech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [$m7 getRoutingLevel]

# PINS
# The point streams spread over the whole west and east edges in bit order, so that
# the skid buffers can line the edges. The sequencer streams, the register port and
# cfg_clk sit on the north edge east of the bucket table, and scan on the south edge
# east of the tiles, with core_clk and core_rst_n at the tiles' east end near the centre.
proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names x} {
  set pitch [expr {($::core_uy - $::core_ly) / [llength $names]}]
  set y [expr {$::core_ly + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.5 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

spread_pins [ports {^pt_in_}] 0
spread_pins [ports {^pt_out_}] $die_ux

set clock_x [expr {$tiles_east + $macro_halo}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$clock_x + 0.96}] 0] -pin_size {0.024 0.5} -force_to_die_boundary

set edge_gap 1.0
set north_lx [expr {$table_ux + $macro_halo + $edge_gap}]
set south_lx [expr {$tiles_east + 3 * $macro_halo + $edge_gap}]
set_io_pin_constraint -pin_names [ports {^(ldreq_|smp_|reg_|cfg_clk$|cfg_rst_n$)}] -region top:$north_lx-[expr {$core_ux - $edge_gap}]
set_io_pin_constraint -pin_names [ports {^scan_}] -region bottom:$south_lx-[expr {$core_ux - $edge_gap}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# FIGURES
set core_area [expr {$core_width * $core_height}]
set report [open $build_dir/reports/2_floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_ux $die_uy]
puts $report [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "band %.2f um, tile rows %d" $band [llength $tile_rows]]
foreach lane {0 1 2 3} {
  puts $report [format "lane %d: area %.1f um2 as scan, channel %.3f um between the banks" $lane $lane_area($lane) [expr {$channel_ux($lane) - $channel_lx($lane)}]]
}
puts $report [format "table %.3f to %.3f um, east region %.2f um" $table_lx $table_ux [expr {$core_ux - $table_ux}]]
close $report
puts [exec cat $build_dir/reports/2_floorplan.txt]

save_stage 2_floorplan
