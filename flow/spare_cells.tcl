# Sourced by the global placement stage before the scan chains are stitched.
# Every group has the same mix, sized for a register or control change: two scan
# flops, two NAND2, two NOR2, an AOI22, an OAI22, two inverters, a BUFx4 and its
# own tie-high and tie-low cells. A unit gets one group for each 150 um2 of its
# cells, placed at the centroids of as many parts of the unit, and the register
# port and job control get two at least.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_mix {
  flop  SDFHx1_ASAP7_75t_R  2
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  aoi   AOI22x1_ASAP7_75t_R 1
  oai   OAI22x1_ASAP7_75t_R 1
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx4_ASAP7_75t_R   1
}
set spare_area_per_group 150.0

# name, instance pattern, clock of the spare flops, least number of groups
set spare_units {
  reg_port       {^u_reg_port[./]}               cfg_clk  2
  job_control    {^u_job_control[./]}            core_clk 2
  bucket_manager {^u_bucket_manager[./]}         core_clk 1
  load_unit      {^u_load_unit[./]}              core_clk 1
  store_unit     {^u_store_unit[./]}             core_clk 1
  selector       {^u_selector[./]}               core_clk 1
  splitter       {^u_splitter[./]}               core_clk 1
  lane_0         {^g_datapath\[0\]\.u_lane[./]}  core_clk 1
  lane_1         {^g_datapath\[1\]\.u_lane[./]}  core_clk 1
  lane_2         {^g_datapath\[2\]\.u_lane[./]}  core_clk 1
  lane_3         {^g_datapath\[3\]\.u_lane[./]}  core_clk 1
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of {x y} points across its longer side until there are count parts,
# and returns each part's centroid.
proc part_centroids {points count} {
  if {$count <= 1} {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set size [llength $points]
    return [list [list [expr {round($x / $size)}] [expr {round($y / $size)}]]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set split [expr {([llength $sorted] * $first) / $count}]
  return [concat [part_centroids [lrange $sorted 0 [expr {$split - 1}]] $first] \
                 [part_centroids [lrange $sorted $split end] [expr {$count - $first}]]]
}

# A centroid over a macro or its halo moves to the nearest point 3 um outside it,
# since the legalizer would scatter a group placed where there are no rows.
proc clear_of_macros {point} {
  set margin [expr {round(($::macro_halo + 3.0) * $::dbu)}]
  set core [$::block getCoreArea]
  lassign $point x y
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $margin}]
    set ly [expr {[$box yMin] - $margin}]
    set ux [expr {[$box xMax] + $margin}]
    set uy [expr {[$box yMax] + $margin}]
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
    set moves {}
    if {$lx > [$core xMin]} { lappend moves [list [expr {$x - $lx}] $lx $y] }
    if {$ux < [$core xMax]} { lappend moves [list [expr {$ux - $x}] $ux $y] }
    if {$ly > [$core yMin]} { lappend moves [list [expr {$y - $ly}] $x $ly] }
    if {$uy < [$core yMax]} { lappend moves [list [expr {$uy - $y}] $x $uy] }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc place_cell {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# UNIT CELLS AND AREA
foreach {unit pattern clock least} $spare_units {
  set unit_points($unit) {}
  set unit_area($unit) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [string map {\\ ""} [$inst getName]]
  foreach {unit pattern clock least} $spare_units {
    if {[regexp $pattern $name]} {
      lappend unit_points($unit) [cell_center $inst]
      set unit_area($unit) [expr {$unit_area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      break
    }
  }
}

# GROUPS
set scan_en_net [[$block findBTerm scan_en] getNet]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_R]
set spare_cells 0
set spare_groups 0
set spare_area 0.0
set held_cells {}
set report [open $build_dir/reports/spare_cells.txt w]
foreach {unit pattern clock least} $spare_units {
  if {[llength $unit_points($unit)] == 0} {
    error "spare cells: no cell matches $pattern for the unit $unit"
  }
  set count [expr {max($least, round($unit_area($unit) / $spare_area_per_group))}]
  set clock_net [[$block findBTerm $clock] getNet]
  set index 0
  foreach center [part_centroids $unit_points($unit) $count] {
    set center [clear_of_macros $center]
    set group spare_${unit}_$index
    set high [odb::dbInst_create $block $tie_high_master ${group}_tie_high]
    set low [odb::dbInst_create $block $tie_low_master ${group}_tie_low]
    set low_net [odb::dbNet_create $block ${group}_low]
    [$low findITerm L] connect $low_net
    set cells [list $high $low]
    foreach {kind master_name number} $spare_mix {
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [odb::dbInst_create $block $master ${group}_${kind}_$copy]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          switch [$mterm getName] {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_en_net }
            SI {}
            default { $iterm connect $low_net }
          }
        }
      }
    }
    foreach inst $cells {
      place_cell $inst $center
      if {![[$inst getMaster] isSequential]} {
        lappend held_cells $inst
      }
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr spare_cells [llength $cells]
    incr spare_groups
    puts $report [format "%s %s %.1f %.1f um, %s" $group [llength $cells] \
      [expr {[lindex $center 0] / double($dbu)}] [expr {[lindex $center 1] / double($dbu)}] $clock]
    incr index
  }
  puts $report [format "unit %s %.0f um2 of cells, %d groups" $unit $unit_area($unit) $count]
}

# VERSION TIES
# Both cells of each version bit's pair stand beside the read path gate that the
# loaded one drives, and are held against the resizer.
set version_cells 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {u_version[./]g_bit\[([0-7])\]\.u_(high|low)$} $name -> bit side]} continue
  set version_cell($bit,$side) $inst
  incr version_cells
}
if {$version_cells != 16} {
  error "spare cells: $version_cells version tie cells found, 16 expected"
}
for {set bit 0} {$bit < 8} {incr bit} {
  set loads {}
  foreach side {high low} {
    set output [lindex [$version_cell($bit,$side) getITerms] 0]
    foreach iterm [$version_cell($bit,$side) getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $version_cell($bit,$side)} {
        lappend loads [$iterm getInst]
      }
    }
  }
  if {[llength $loads] != 1} {
    error "spare cells: version bit $bit drives [llength $loads] cells, 1 expected"
  }
  foreach side {high low} {
    place_cell $version_cell($bit,$side) [cell_center [lindex $loads 0]]
    lappend held_cells $version_cell($bit,$side)
  }
  puts $report "version bit $bit beside [[lindex $loads 0] getName]"
}

# The flops stay free for the tree builder and the chains, and the gates and ties
# are held against the resizer once their supply pins are joined, since
# global_connect passes over held cells.
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}

puts $report [format "%d spare cells in %d groups, %.1f um2" $spare_cells $spare_groups $spare_area]
close $report
puts [exec cat $build_dir/reports/spare_cells.txt]
