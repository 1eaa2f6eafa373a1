# CLOCKS
# Both clocks shift at 100 MHz from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# MODE
# Shift mode: the scan flops take SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {pt_in_* pt_out_*}]
set_load 5 [get_ports {ldreq_* smp_* reg_* scan_* core_clk core_rst_n cfg_clk cfg_rst_n}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# The functional ports keep their budgets while shifting.

# Point load stream, west edge
set_input_delay {*}$core_outside -max 450 [get_ports {pt_in_tvalid pt_in_tdata[*] pt_in_tkeep[*] pt_in_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {pt_in_tvalid pt_in_tdata[*] pt_in_tkeep[*] pt_in_tlast}]
set_output_delay {*}$core_outside -max 450 [get_ports pt_in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pt_in_tready]

# Point store stream, east edge
set_input_delay {*}$core_outside -max 450 [get_ports pt_out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports pt_out_tready]
set_output_delay {*}$core_outside -max 450 [get_ports {pt_out_tvalid pt_out_tdata[*] pt_out_tkeep[*] pt_out_tlast pt_out_tdest[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pt_out_tvalid pt_out_tdata[*] pt_out_tkeep[*] pt_out_tlast pt_out_tdest[*]}]

# Load requests and samples, north edge
set_input_delay {*}$core_outside -max 350 [get_ports {ldreq_ready smp_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {ldreq_ready smp_ready}]
set_output_delay {*}$core_outside -max 350 [get_ports {ldreq_valid ldreq_data[*] smp_valid smp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {ldreq_valid ldreq_data[*] smp_valid smp_data[*]}]

# Register port, north edge
set_input_delay {*}$cfg_outside -max 2000 [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chains, south edge: chain 0 holds the cfg_clk registers, chains 1 to 15 the core_clk ones
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$cfg_outside -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_outside -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

# RESETS
# Each reset is asynchronous at its pin and sampled as data by its own synchronizer.
# The pin-to-first-stage path is bounded by one period of that clock, with no hold check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set core_reset_first [get_cells -hierarchical u_core_reset_sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first

# The register port's reset, bounded by one cfg_clk period in the same way.
set cfg_reset_first [get_cells -hierarchical u_cfg_reset_sync.stage1*]
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_first
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_first

# CROSSINGS FROM CFG_CLK TO CORE_CLK
# Command request and status acknowledge enter the first stages of the job control's
# synchronizers. One core period bounds their skew to the held parameters below.
set core_sync_first [get_cells -hierarchical u_job_control*sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_sync_first
set_false_path -hold -from [get_clocks cfg_clk] -to $core_sync_first

# The command parameters are held from before the request rises until the acknowledge
# falls, and the core copies them two cycles after the synchronized request.
set held_parameters [get_cells -hierarchical {u_job_control*job_points* u_job_control*job_samples* u_job_control*job_height*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $held_parameters
set_false_path -hold -from [get_clocks cfg_clk] -to $held_parameters

# CROSSINGS FROM CORE_CLK TO CFG_CLK
# Command acknowledge, status request and the core's reset state enter the first stages
# of the register port's synchronizers.
set cfg_sync_first [get_cells -hierarchical u_reg_port*sync.stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $cfg_sync_first
set_false_path -hold -from [get_clocks core_clk] -to $cfg_sync_first

# The status word is held while the status request is up, and the register port captures
# it only after the synchronized request.
set held_status [get_cells -hierarchical u_job_control*sts_data*]
set_max_delay 1000 -ignore_clock_latency -from $held_status -to [get_clocks cfg_clk]
set_false_path -hold -from $held_status -to [get_clocks cfg_clk]
