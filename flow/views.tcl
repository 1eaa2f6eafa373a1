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

# Arrivals at the outputs with their loads, required times at the inputs and clock
# tree latencies, by port, side and transition. The required time at an input is taken
# from its slack and arrival, so that the port budget, which counts from a register's
# clock pin and moves with the derates, drops out.
proc block_timing {} {
  set timing {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        set slack [get_property $port slack_${side}_$rf]
        set arrival [get_property $pin arrival_${side}_$rf]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && abs($arrival) < 1e20} {
          dict set timing required $name $side $rf [expr {$side eq "max" ? $slack + $arrival : $arrival - $slack}]
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      foreach rf {rise fall} {
        dict set timing arrival $name $side $rf [get_property $pin arrival_${side}_$rf]
      }
    }
    dict set timing load $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  }
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set report [sta::redirect_string_end]
    set transition ""
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
        if {[dict exists $timing latency [get_name $clock] $to]} {
          error "[get_name $clock]: two clock tree latencies for the $to edge at the registers"
        }
        set transition $to
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
        dict set timing latency [get_name $clock] $transition [dict create min $early max $late]
      }
    }
    foreach port [get_property $clock sources] {
      dict set timing clock_port [get_full_name $port] [get_name $clock]
    }
  }
  return $timing
}

# Linear between the index points and beyond the last two, as OpenSTA looks up a table
proc table_value {index values x} {
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $x > [lindex $index $i+1]} {
    incr i
  }
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# The shift of one table of the written model, or "" for a table that stays
proc model_shift {pin capacitance type table side index values} {
  upvar derated derated plain plain
  if {$table ni {rise_constraint fall_constraint cell_rise cell_fall}} {
    return ""
  }
  set rf [lindex [split [string map {_constraint "" cell_ ""} $table] _] 0]
  switch $type {
    setup_rising - hold_rising {
      set check [expr {$type eq "setup_rising" ? "max" : "min"}]
      if {![dict exists $derated required $pin $check $rf] || ![dict exists $plain required $pin $check $rf]} {
        error "$pin: $type arc in the written model and no required time at the input"
      }
      set change [expr {[dict get $plain required $pin $check $rf] - [dict get $derated required $pin $check $rf]}]
      return [expr {$check eq "max" ? $change : -$change}]
    }
    rising_edge {
      set arrival [dict get $derated arrival $pin $side $rf]
      if {abs($arrival) > 1e20} {
        error "$pin: clock-to-output arc in the written model and no $side arrival at the output"
      }
      return [expr {$arrival - [table_value $index $values [expr {[dict get $derated load $pin] + $capacitance}]]}]
    }
    min_clock_tree_path - max_clock_tree_path {
      set clock [dict get $derated clock_port $pin]
      set tree [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
      return [expr {[dict get $derated latency $clock $rf $tree] - [dict get $plain latency $clock $rf $tree]}]
    }
    default {
      error "$pin: $type arc in the written model, which the views do not adjust"
    }
  }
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

    # BLOCK TIMING
    # The block's own timing with its derates, and the required times at the inputs and
    # the clock tree latencies without them, as write_timing_model sees the block.
    set derated [block_timing]
    unset_timing_derate
    set plain [block_timing]

    # WRITTEN MODEL
    # write_timing_model leaves the SDC's derates out and writes one clock-to-output table
    # for each output, the late one, so its model is written to the work folder and both
    # hand-off models are made from it.
    write_timing_model -library_name avellino_fps_$corner -cell_name avellino_fps $work/avellino_fps_$corner.written.lib
    set file [open $work/avellino_fps_$corner.written.lib]
    set lines [split [read -nonewline $file] \n]
    close $file

    # LATE AND EARLY MODELS
    # Setup and hold constraints move by the derates' change in the required time at the
    # input, and the clock tree arcs by that in the latency. Each clock-to-output table is
    # moved to pass through the late or the early arrival at the port's load in the SDC,
    # to which OpenSTA adds the capacitance of the model's pin.
    # Without derates, the written tables were still 7.5 to 15.5 ps later than the block's
    # own late arrival there at SS.
    foreach {kind library} [list late avellino_fps_$corner early avellino_fps_${corner}_early] {
      set side [expr {$kind eq "late" ? "max" : "min"}]
      set output {}
      set moves {}
      set pin ""
      foreach line $lines {
        if {[regexp {^library \(} $line]} {
          set line "library ($library) \{"
        } elseif {[regexp {^    pin\("(.+)"\) \{} $line -> pin]} {
          set capacitance 0.0
        } elseif {[regexp {^      capacitance : (\S+);} $line -> capacitance]} {
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
          set index {}
        } elseif {[regexp {^(\s*)index_1\("([^"]*)"\);} $line -> indent numbers]} {
          set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers]} {
          set values [split [string map {" " ""} $numbers] ,]
          set shift [model_shift $pin $capacitance $type $table $side $index $values]
          if {$shift ne ""} {
            lappend moves [list $type $shift]
            set values [lmap value $values { format %.5f [expr {$value + $shift}] }]
            set line "${indent}values(\"[join $values ,]\");"
          }
        }
        lappend output $line
      }
      set file [open $views/$library.lib w]
      puts $file [join $output \n]
      close $file
      foreach group {setup_rising hold_rising rising_edge clock_tree_path} {
        set shifts [lmap move $moves { if {![string match *$group [lindex $move 0]]} continue; lindex $move 1 }]
        if {[llength $shifts]} {
          puts [format "%s %s model: %d %s tables moved by %.2f to %.2f ps" $corner $kind [llength $shifts] $group \
            [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
        }
      }
    }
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
