include = "signoff/avellino_fps.limits.toml"
design = "design.json"

[vars]
layout = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/avellino_fps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/avellino_fps_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops before placement and chained after it; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous at the pins, each sampled by its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/cmd_req*", "u_reg_port/sts_ack*", "u_job_control.cmd_ack*", "u_job_control.sts_req*", "u_core_reset_sync.rst_n*"]
reason = "handshake request and acknowledge of the command and status crossings, and the core's reset state into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/cmd_points*", "u_reg_port/cmd_samples*", "u_reg_port/cmd_height*", "u_job_control.sts_data*"]
reason = "held while the request is up; captured once the synchronized request is seen"

# Budgets for the ports in the mode where the specification leaves them open: the
# functional ports keep their budgets while shifting, and the idle scan ports have
# half a core period in functional mode.
[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ldreq_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
