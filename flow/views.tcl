source flow/settings.tcl
source flow/corners.tcl

set views $::env(VIEWS)
set work $views/work
file mkdir $work
dict set corner_process typical TT

# The timing sessions link the netlist written from the database, not the database
# itself. On its module hierarchy, read_spef misses the resizer's clones whose flat
# names hold a slash (STA-1648 and STA-1650 on two clock gates of the load unit).
proc load_views_netlist {corners} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_corner_libraries $corners
  read_verilog $::views/avellino_fps.v
  link_design avellino_fps
  foreach corner $corners {
    read_spef -corner $corner $::views/avellino_fps.spef
  }
  set ::clock_tree_built 1
}

switch $::env(VIEW_STEP) {
  layout {
    read_corner_libraries {slow}
    read_db $::env(VIEW_ODB)
    set block [ord::get_db_block]

    # NETLISTS
    set physical_cells TAPCELL_ASAP7_75t_L
    foreach vt {L R SL} {
      lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    write_verilog -remove_cells $physical_cells $views/avellino_fps.v
    write_verilog $views/avellino_fps_physical.v

    # EXTRACTION
    set_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/avellino_fps.spef

    # ABSTRACT
    # The bloated abstract obstructs each used layer over the whole die. The SoC bus
    # stripes, which the database holds as M7 obstructions for the block's router, are
    # cut out of the M7 obstruction again so that the top can route its bus there.
    write_abstract_lef -bloat_occupied_layers $work/bloated.lef
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set stripes {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
    if {![llength $stripes]} {
      error "no M7 obstruction for the SoC bus in $::env(VIEW_ODB)"
    }
    set m7_rects {}
    set x [$die xMin]
    foreach stripe [lsort -integer -index 0 $stripes] {
      lassign $stripe left right
      if {$left > $x} {
        lappend m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $micron}] \
          [expr {double([$die yMin]) / $micron}] [expr {double($left) / $micron}] [expr {double([$die yMax]) / $micron}]]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
      lappend m7_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x) / $micron}] \
        [expr {double([$die yMin]) / $micron}] [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
    }

    set file [open $work/bloated.lef]
    set lines [split [read -nonewline $file] \n]
    close $file
    set output {}
    set section ""
    set layer ""
    set replaced 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
      } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
        lappend output $line
        if {$section eq "obs" && $layer eq "M7"} {
          lappend output {*}$m7_rects
          incr replaced
        }
        continue
      }
      if {$section eq "obs" && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} continue
      lappend output $line
    }
    if {$replaced != 1} {
      error "the bloated abstract has $replaced M7 obstruction sections, expected one"
    }
    set file [open $views/avellino_fps.lef w]
    puts $file [join $output \n]
    close $file
    puts "abstract: [llength $stripes] M7 bus stripes left open, [llength $m7_rects] M7 obstructions"
  }

  model {
    # One corner a session: with several loaded, the fast model took the slow
    # clock-to-output.
    set corner $::env(VIEW_CORNER)
    load_views_netlist [list $corner]
    read_constraints $work/model.sdc
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -format end
    report_checks -path_delay min -format end
    write_timing_model -library_name avellino_fps_$corner -cell_name avellino_fps $views/avellino_fps_$corner.lib
  }

  sdc {
    # PORT BUDGETS AS NUMBERS
    # The project's SDC counts each budget from a register near the mean clock arrival,
    # found by a script outside the project. The hand-off SDC gives numbers instead,
    # from the mean arrival at SS for -max and at FF for -min, where setup and hold bind.
    set mode $::env(VIEW_MODE)
    load_views_netlist {slow fast}
    read_constraints constraints/avellino_fps_$mode.sdc
    set_propagated_clock [all_clocks]
    set header {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      dict set arrival $name max [mean_clock_arrival $name slow]
      dict set arrival $name min [mean_clock_arrival $name fast]
      lappend header [format "# %s: mean clock arrival %.1f ps at SS (-max), %.1f ps at FF (-min)" $name \
        [dict get $arrival $name max] [dict get $arrival $name min]]
    }
    write_sdc -no_timestamp -digits 3 $work/avellino_fps_$mode.written.sdc

    set file [open $work/avellino_fps_$mode.written.sdc]
    set lines [split [read -nonewline $file] \n]
    close $file
    set output [list "# Port delays count from the clock edge at the port. Each budget is moved by the" \
      "# block's mean clock arrival, later at inputs and earlier at outputs." {*}$header]
    set resolved 0
    foreach line $lines {
      if {![string match {*-reference_pin*} $line]} {
        lappend output $line
        continue
      }
      set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:min|max|add_delay))*) -reference_pin \[get_pins \{[^\}]+\}\]((?: -(?:min|max|add_delay))*) (\[get_ports .*\])$}
      if {![regexp $pattern $line -> direction delay clock before after ports]} {
        error "unexpected port delay: $line"
      }
      set flags [concat $before $after]
      set sides {}
      foreach side {max min} {
        if {"-$side" in $flags} {
          lappend sides $side
        }
      }
      if {![llength $sides]} {
        set sides {max min}
      }
      foreach side $sides {
        set mean [dict get $arrival $clock $side]
        set value [expr {$direction eq "input" ? $delay + $mean : $delay - $mean}]
        lappend output [format "set_%s_delay %.3f -clock \[get_clocks {%s}\] -%s -add_delay %s" \
          $direction $value $clock $side $ports]
      }
      incr resolved
    }
    set file [open $views/avellino_fps_$mode.sdc w]
    puts $file [join $output \n]
    close $file
    puts "$mode: $resolved port delays resolved against the mean clock arrival"
  }
}
