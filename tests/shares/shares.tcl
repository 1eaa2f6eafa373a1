set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(SHARES_NETLIST)
set area_odb $::env(SHARES_ODB)
set slvt_limit 35.0
set gated_limit 90.0
set failures 0

# DESIGN
# A Verilog netlist is linked against the kit's LEFs; a database is read as it is.
if {[string match *.odb $netlist]} {
  read_db $netlist
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram7_256x256.lef
  read_verilog $netlist
  link_design avellino_fps
}
set block [ord::get_db_block]

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
}

# SLVT SHARE
set cells 0
set slvt 0
set unknown_flavour {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  set name [$master getName]
  if {[string match *_SL $name]} {
    incr slvt
  } elseif {![regexp {_(L|R)$} $name] && [lsearch $unknown_flavour $name] < 0} {
    lappend unknown_flavour $name
  }
}
if {$cells == 0} {
  puts "SHARES FAIL: no standard cell in $netlist"
  exit 1
}
if {[llength $unknown_flavour]} {
  puts "cells of no known threshold flavour: $unknown_flavour"
  incr failures
}
set slvt_pct [expr {100.0 * $slvt / $cells}]

# GATED FLOPS
# The clock pin of each flop is followed back through buffers and inverters. It is gated
# when an ICG's GCLK drives it; a port or any other cell ends the trace ungated.
array set gated_net {}
proc net_gated {net} {
  global gated_net
  set key [$net getId]
  if {[info exists gated_net($key)]} {
    return $gated_net($key)
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    if {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "GCLK"} {
      set result 1
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL"} {
        set result [net_gated $input]
      }
    }
  }
  set gated_net($key) $result
  return $result
}

set flops 0
set gated 0
set free_running {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [net_gated [$clock_pin getNet]]} {
    incr gated
  } else {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^([^/]+)/} $name -> unit] && ![regexp {^([^.]+)\.} $name -> unit]} {
      set unit top
    }
    dict incr free_running $unit
  }
}
if {$flops == 0} {
  puts "SHARES FAIL: no flop in $netlist"
  exit 1
}
set gated_pct [expr {100.0 * $gated / $flops}]

# UTILIZATION
# Cells and macros over the core area, without taps and fill, as the floorplan figure.
set util_db [odb::read_db [odb::dbDatabase_create] $area_odb]
set util_block [[$util_db getChip] getBlock]
set dbu [$util_block getDbUnitsPerMicron]
set core [$util_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$util_block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$core_area <= 0} {
  puts "SHARES FAIL: $area_odb has no core area"
  exit 1
}
set util_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# RESULTS
puts "netlist $netlist"
puts [format "cells %d, SLVT %d" $cells $slvt]
puts [format "flops %d, behind clock gates %d" $flops $gated]
if {[dict size $free_running]} {
  set units {}
  dict for {unit count} $free_running {
    lappend units "$unit $count"
  }
  puts "free-running flops by unit: [join $units {, }]"
}
puts [format "utilization of %s: core %.1f um2, cells %.1f um2, macros %.1f um2" \
  $area_odb $core_area $cell_area $macro_area]
puts [format "FIGURE slvt_share_pct %.2f" $slvt_pct]
puts [format "FIGURE gated_flops_pct %.2f" $gated_pct]
puts [format "FIGURE utilization_pct %.2f" $util_pct]

if {$slvt_pct <= $slvt_limit} {
  puts [format "PASS SLVT share %.2f%% is at most %.0f%%" $slvt_pct $slvt_limit]
} else {
  puts [format "FAIL SLVT share %.2f%% is over %.0f%%" $slvt_pct $slvt_limit]
  incr failures
}
if {$gated_pct >= $gated_limit} {
  puts [format "PASS gated flops %.2f%% are at least %.0f%%" $gated_pct $gated_limit]
} else {
  puts [format "FAIL gated flops %.2f%% are under %.0f%%" $gated_pct $gated_limit]
  incr failures
}
puts [format "utilization %.2f%% has no limit after the floorplan" $util_pct]

if {$failures} {
  puts "SHARES FAIL: $failures of the checks failed"
  exit 1
}
puts "SHARES PASS"
