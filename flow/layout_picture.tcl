source flow/settings.tcl

# Writes the outline, macros, cells, spare cells, soft blockages, M7 bus stripes and pins of a
# database as boxes in um, one per line, for flow/layout_picture.py to draw.
set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$build_dir/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $build_dir/layout_boxes.txt w]

proc box {out kind rect} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$rect xMin] / $::dbu}] [expr {[$rect yMin] / $::dbu}] \
    [expr {[$rect xMax] / $::dbu}] [expr {[$rect yMax] / $::dbu}]]
}

box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $out macro [$inst getBBox]
  } elseif {[string match spare_* [$inst getName]] || [regexp {u_version[./]g_bit} [$inst getName]]} {
    # A spare gate or flop is in use once an input leaves its group's tie-low net,
    # and a tie once its output drives a pin.
    set kind spare
    regexp {^(spare_.+_[0-9]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[string match TIE* [$master getName]]} {
        if {[$net getITermCount] > 1 && ![string match spare_*_low [$net getName]]} {
          set kind spare_used
        }
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$net getName] ne "${group}_low"} {
        set kind spare_used
      }
    }
    box $out $kind [$inst getBBox]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    box $out cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    box $out soft [$blockage getBBox]
  }
}
foreach obstruction [$block getObstructions] {
  box $out bus [$obstruction getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    box $out pin [$bterm getBBox]
  }
}
close $out
