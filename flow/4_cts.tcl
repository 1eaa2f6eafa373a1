source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries {slow fast}
read_db $build_dir/3_place.odb
read_constraints $func_sdc
set_parasitics_model
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the ten SRAMs a macro tree of their own, clocked well
# ahead of the registers that read and write them. Their clock pins are taken off the
# root net here and hung on the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# TREE
# BUFx12 throughout: the trunks cross the 260 um core on M5 to M7, and the leaf
# clusters stay within 30 um so that the leaf wires add little skew. The trunk nets
# get the tool's double-spacing rule.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -apply_ndr root_only -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each macro takes the nearest leaf net of the ungated core_clk tree, so it is clocked
# with the registers around it.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return [$master getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [clock_source $net] eq "core_clk"} {
    lappend leaf_nets $net [pin_center $driver]
  }
}
puts "[expr {[llength $leaf_nets] / 2}] ungated core_clk leaf nets"

foreach {pin root} $macro_clock_pins {
  if {[$root getName] ne "core_clk"} {
    error "[[$pin getInst] getName] was clocked by [$root getName]"
  }
  lassign [pin_center $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach {net place} $leaf_nets {
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s clk on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# CONSTRAINTS WITH THE TREE
# The port budgets now count from the registers' mean arrival at each corner.
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/4_cts_tree.txt
report_stage_timing $build_dir/reports/4_cts_before_repair.txt

# TIMING REPAIR
# Hold is repaired with 10 ps to spare at both corners. The SRAM inputs need about
# 50 ps of hold whatever the corner.
repair_design_with_scan_enable
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $build_dir/reports/4_cts.txt

save_stage 4_cts
