# PROBED PORTS
# A few ports of each clock and stream, with the clock that they are timed against.
set probe_inputs {pt_in_tvalid core_clk pt_out_tready core_clk ldreq_ready core_clk reg_req cfg_clk}
set probe_outputs {pt_in_tready core_clk pt_out_tvalid core_clk smp_valid core_clk reg_ack cfg_clk}
set probe_loads {pt_in_tready 10 pt_out_tvalid 10 smp_valid 5 reg_ack 5}
set tolerance_ps 5.0

# Every probed port gets a zero delay, no uncertainty and its load, so that the slack
# of a path is the arc of the model.
proc probe_constraints {} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach {port clock} $::probe_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $::probe_outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  dict for {port load} $::probe_loads {
    set_load $load [get_ports $port]
  }
}

# {port check} -> slack in ps, for setup and hold from each input and to each output.
proc probe_slacks {} {
  set slacks {}
  foreach {direction ports} [list from $::probe_inputs to $::probe_outputs] {
    foreach {port clock} $ports {
      foreach {side check} {max setup min hold} {
        set path [find_timing_paths -$direction [get_ports $port] -path_delay $side]
        if {$path eq ""} {
          error "no $check path $direction $port"
        }
        dict set slacks "$port $check" [get_property $path slack]
      }
    }
  }
  return $slacks
}
