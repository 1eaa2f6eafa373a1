include = "signoff/avellino_fps.limits.toml"
design = "design.json"

[vars]
layout = "7_eco"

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

[[allow]]
what = "constant_output"
names = ["ldreq_data[63]", "ldreq_data[62]", "ldreq_data[61]", "ldreq_data[60]", "ldreq_data[59]", "ldreq_data[58]",
         "ldreq_data[57]", "ldreq_data[56]", "ldreq_data[55]", "ldreq_data[54]", "ldreq_data[53]", "ldreq_data[52]",
         "ldreq_data[51]", "ldreq_data[50]", "ldreq_data[49]", "ldreq_data[48]",
         "smp_data[63]", "smp_data[62]", "smp_data[61]", "smp_data[60]", "smp_data[59]", "smp_data[58]", "smp_data[57]"]
reason = "the zero fields of the load request and sample words"

[[allow]]
what = "constant_output"
names = [
  "pt_out_tdata[104]", "pt_out_tdata[105]", "pt_out_tdata[106]", "pt_out_tdata[107]", "pt_out_tdata[108]", "pt_out_tdata[109]",
  "pt_out_tdata[110]", "pt_out_tdata[111]", "pt_out_tdata[112]", "pt_out_tdata[113]", "pt_out_tdata[114]", "pt_out_tdata[115]",
  "pt_out_tdata[116]", "pt_out_tdata[117]", "pt_out_tdata[118]", "pt_out_tdata[119]", "pt_out_tdata[120]", "pt_out_tdata[121]",
  "pt_out_tdata[122]", "pt_out_tdata[123]", "pt_out_tdata[124]", "pt_out_tdata[125]", "pt_out_tdata[126]", "pt_out_tdata[127]",
  "pt_out_tdata[232]", "pt_out_tdata[233]", "pt_out_tdata[234]", "pt_out_tdata[235]", "pt_out_tdata[236]", "pt_out_tdata[237]",
  "pt_out_tdata[238]", "pt_out_tdata[239]", "pt_out_tdata[240]", "pt_out_tdata[241]", "pt_out_tdata[242]", "pt_out_tdata[243]",
  "pt_out_tdata[244]", "pt_out_tdata[245]", "pt_out_tdata[246]", "pt_out_tdata[247]", "pt_out_tdata[248]", "pt_out_tdata[249]",
  "pt_out_tdata[250]", "pt_out_tdata[251]", "pt_out_tdata[252]", "pt_out_tdata[253]", "pt_out_tdata[254]", "pt_out_tdata[255]",
  "pt_out_tdata[360]", "pt_out_tdata[361]", "pt_out_tdata[362]", "pt_out_tdata[363]", "pt_out_tdata[364]", "pt_out_tdata[365]",
  "pt_out_tdata[366]", "pt_out_tdata[367]", "pt_out_tdata[368]", "pt_out_tdata[369]", "pt_out_tdata[370]", "pt_out_tdata[371]",
  "pt_out_tdata[372]", "pt_out_tdata[373]", "pt_out_tdata[374]", "pt_out_tdata[375]", "pt_out_tdata[376]", "pt_out_tdata[377]",
  "pt_out_tdata[378]", "pt_out_tdata[379]", "pt_out_tdata[380]", "pt_out_tdata[381]", "pt_out_tdata[382]", "pt_out_tdata[383]",
  "pt_out_tdata[488]", "pt_out_tdata[489]", "pt_out_tdata[490]", "pt_out_tdata[491]", "pt_out_tdata[492]", "pt_out_tdata[493]",
  "pt_out_tdata[494]", "pt_out_tdata[495]", "pt_out_tdata[496]", "pt_out_tdata[497]", "pt_out_tdata[498]", "pt_out_tdata[499]",
  "pt_out_tdata[500]", "pt_out_tdata[501]", "pt_out_tdata[502]", "pt_out_tdata[503]", "pt_out_tdata[504]", "pt_out_tdata[505]",
  "pt_out_tdata[506]", "pt_out_tdata[507]", "pt_out_tdata[508]", "pt_out_tdata[509]", "pt_out_tdata[510]", "pt_out_tdata[511]",
]
reason = "bits 127:104 of every record are reserved and leave as zero"

[[allow]]
what = "constant_output"
names = [
  "pt_out_tkeep[0]", "pt_out_tkeep[1]", "pt_out_tkeep[2]", "pt_out_tkeep[3]", "pt_out_tkeep[4]", "pt_out_tkeep[5]",
  "pt_out_tkeep[6]", "pt_out_tkeep[7]", "pt_out_tkeep[8]", "pt_out_tkeep[9]", "pt_out_tkeep[10]", "pt_out_tkeep[11]",
  "pt_out_tkeep[12]", "pt_out_tkeep[13]", "pt_out_tkeep[14]", "pt_out_tkeep[15]",
]
reason = "every store beat carries record 0, so its byte group is always kept"

[[allow]]
what = "constant_output"
names = ["reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register has these bits, and the ID value has zeros there"

[[allow]]
what = "unread_input"
names = [
  "pt_in_tdata[104]", "pt_in_tdata[105]", "pt_in_tdata[106]", "pt_in_tdata[107]", "pt_in_tdata[108]", "pt_in_tdata[109]",
  "pt_in_tdata[110]", "pt_in_tdata[111]", "pt_in_tdata[112]", "pt_in_tdata[113]", "pt_in_tdata[114]", "pt_in_tdata[115]",
  "pt_in_tdata[116]", "pt_in_tdata[117]", "pt_in_tdata[118]", "pt_in_tdata[119]", "pt_in_tdata[120]", "pt_in_tdata[121]",
  "pt_in_tdata[122]", "pt_in_tdata[123]", "pt_in_tdata[124]", "pt_in_tdata[125]", "pt_in_tdata[126]", "pt_in_tdata[127]",
  "pt_in_tdata[232]", "pt_in_tdata[233]", "pt_in_tdata[234]", "pt_in_tdata[235]", "pt_in_tdata[236]", "pt_in_tdata[237]",
  "pt_in_tdata[238]", "pt_in_tdata[239]", "pt_in_tdata[240]", "pt_in_tdata[241]", "pt_in_tdata[242]", "pt_in_tdata[243]",
  "pt_in_tdata[244]", "pt_in_tdata[245]", "pt_in_tdata[246]", "pt_in_tdata[247]", "pt_in_tdata[248]", "pt_in_tdata[249]",
  "pt_in_tdata[250]", "pt_in_tdata[251]", "pt_in_tdata[252]", "pt_in_tdata[253]", "pt_in_tdata[254]", "pt_in_tdata[255]",
  "pt_in_tdata[360]", "pt_in_tdata[361]", "pt_in_tdata[362]", "pt_in_tdata[363]", "pt_in_tdata[364]", "pt_in_tdata[365]",
  "pt_in_tdata[366]", "pt_in_tdata[367]", "pt_in_tdata[368]", "pt_in_tdata[369]", "pt_in_tdata[370]", "pt_in_tdata[371]",
  "pt_in_tdata[372]", "pt_in_tdata[373]", "pt_in_tdata[374]", "pt_in_tdata[375]", "pt_in_tdata[376]", "pt_in_tdata[377]",
  "pt_in_tdata[378]", "pt_in_tdata[379]", "pt_in_tdata[380]", "pt_in_tdata[381]", "pt_in_tdata[382]", "pt_in_tdata[383]",
  "pt_in_tdata[488]", "pt_in_tdata[489]", "pt_in_tdata[490]", "pt_in_tdata[491]", "pt_in_tdata[492]", "pt_in_tdata[493]",
  "pt_in_tdata[494]", "pt_in_tdata[495]", "pt_in_tdata[496]", "pt_in_tdata[497]", "pt_in_tdata[498]", "pt_in_tdata[499]",
  "pt_in_tdata[500]", "pt_in_tdata[501]", "pt_in_tdata[502]", "pt_in_tdata[503]", "pt_in_tdata[504]", "pt_in_tdata[505]",
  "pt_in_tdata[506]", "pt_in_tdata[507]", "pt_in_tdata[508]", "pt_in_tdata[509]", "pt_in_tdata[510]", "pt_in_tdata[511]",
]
reason = "bits 127:104 of every record are reserved and ignored on input"

[[allow]]
what = "unread_input"
names = ["reg_addr[1]", "reg_addr[0]"]
reason = "registers are 32-bit words, decoded on address bits 7:2"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]",
         "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]"]
reason = "no writable field reaches above bit 19"

# BUMP SOURCES (written by signoff/bump_sources.py, do not edit)
# 6 x 5 bumps at 43.008 um, 16.0 um pads, points every 2.0 um on the M9 straps under each pad
[power]
sources.VDD = [
  ["M9", 16.912, 3.536], ["M9", 16.912, 5.536], ["M9", 16.912, 7.536], ["M9", 16.912, 9.536], ["M9", 16.912, 11.536], ["M9", 16.912, 13.536], ["M9", 16.912, 15.536], ["M9", 16.912, 17.536], ["M9", 16.912, 19.536],
  ["M9", 16.912, 89.552], ["M9", 16.912, 91.552], ["M9", 16.912, 93.552], ["M9", 16.912, 95.552], ["M9", 16.912, 97.552], ["M9", 16.912, 99.552], ["M9", 16.912, 101.552], ["M9", 16.912, 103.552], ["M9", 16.912, 105.552],
  ["M9", 16.912, 175.568], ["M9", 16.912, 177.568], ["M9", 16.912, 179.568], ["M9", 16.912, 181.568], ["M9", 16.912, 183.568], ["M9", 16.912, 185.568], ["M9", 16.912, 187.568], ["M9", 16.912, 189.568], ["M9", 16.912, 191.568],
  ["M9", 59.920, 46.544], ["M9", 59.920, 48.544], ["M9", 59.920, 50.544], ["M9", 59.920, 52.544], ["M9", 59.920, 54.544], ["M9", 59.920, 56.544], ["M9", 59.920, 58.544], ["M9", 59.920, 60.544], ["M9", 59.920, 62.544],
  ["M9", 59.920, 132.560], ["M9", 59.920, 134.560], ["M9", 59.920, 136.560], ["M9", 59.920, 138.560], ["M9", 59.920, 140.560], ["M9", 59.920, 142.560], ["M9", 59.920, 144.560], ["M9", 59.920, 146.560], ["M9", 59.920, 148.560],
  ["M9", 102.928, 3.536], ["M9", 102.928, 5.536], ["M9", 102.928, 7.536], ["M9", 102.928, 9.536], ["M9", 102.928, 11.536], ["M9", 102.928, 13.536], ["M9", 102.928, 15.536], ["M9", 102.928, 17.536], ["M9", 102.928, 19.536],
  ["M9", 102.928, 89.552], ["M9", 102.928, 91.552], ["M9", 102.928, 93.552], ["M9", 102.928, 95.552], ["M9", 102.928, 97.552], ["M9", 102.928, 99.552], ["M9", 102.928, 101.552], ["M9", 102.928, 103.552], ["M9", 102.928, 105.552],
  ["M9", 102.928, 175.568], ["M9", 102.928, 177.568], ["M9", 102.928, 179.568], ["M9", 102.928, 181.568], ["M9", 102.928, 183.568], ["M9", 102.928, 185.568], ["M9", 102.928, 187.568], ["M9", 102.928, 189.568], ["M9", 102.928, 191.568],
  ["M9", 145.936, 46.544], ["M9", 145.936, 48.544], ["M9", 145.936, 50.544], ["M9", 145.936, 52.544], ["M9", 145.936, 54.544], ["M9", 145.936, 56.544], ["M9", 145.936, 58.544], ["M9", 145.936, 60.544], ["M9", 145.936, 62.544],
  ["M9", 145.936, 132.560], ["M9", 145.936, 134.560], ["M9", 145.936, 136.560], ["M9", 145.936, 138.560], ["M9", 145.936, 140.560], ["M9", 145.936, 142.560], ["M9", 145.936, 144.560], ["M9", 145.936, 146.560], ["M9", 145.936, 148.560],
  ["M9", 188.944, 3.536], ["M9", 188.944, 5.536], ["M9", 188.944, 7.536], ["M9", 188.944, 9.536], ["M9", 188.944, 11.536], ["M9", 188.944, 13.536], ["M9", 188.944, 15.536], ["M9", 188.944, 17.536], ["M9", 188.944, 19.536],
  ["M9", 188.944, 89.552], ["M9", 188.944, 91.552], ["M9", 188.944, 93.552], ["M9", 188.944, 95.552], ["M9", 188.944, 97.552], ["M9", 188.944, 99.552], ["M9", 188.944, 101.552], ["M9", 188.944, 103.552], ["M9", 188.944, 105.552],
  ["M9", 188.944, 175.568], ["M9", 188.944, 177.568], ["M9", 188.944, 179.568], ["M9", 188.944, 181.568], ["M9", 188.944, 183.568], ["M9", 188.944, 185.568], ["M9", 188.944, 187.568], ["M9", 188.944, 189.568], ["M9", 188.944, 191.568],
  ["M9", 231.952, 46.544], ["M9", 231.952, 48.544], ["M9", 231.952, 50.544], ["M9", 231.952, 52.544], ["M9", 231.952, 54.544], ["M9", 231.952, 56.544], ["M9", 231.952, 58.544], ["M9", 231.952, 60.544], ["M9", 231.952, 62.544],
  ["M9", 231.952, 132.560], ["M9", 231.952, 134.560], ["M9", 231.952, 136.560], ["M9", 231.952, 138.560], ["M9", 231.952, 140.560], ["M9", 231.952, 142.560], ["M9", 231.952, 144.560], ["M9", 231.952, 146.560], ["M9", 231.952, 148.560],
]
sources.VSS = [
  ["M9", 27.664, 46.544], ["M9", 27.664, 48.544], ["M9", 27.664, 50.544], ["M9", 27.664, 52.544], ["M9", 27.664, 54.544], ["M9", 27.664, 56.544], ["M9", 27.664, 58.544], ["M9", 27.664, 60.544], ["M9", 27.664, 62.544],
  ["M9", 27.664, 132.560], ["M9", 27.664, 134.560], ["M9", 27.664, 136.560], ["M9", 27.664, 138.560], ["M9", 27.664, 140.560], ["M9", 27.664, 142.560], ["M9", 27.664, 144.560], ["M9", 27.664, 146.560], ["M9", 27.664, 148.560],
  ["M9", 70.672, 3.536], ["M9", 70.672, 5.536], ["M9", 70.672, 7.536], ["M9", 70.672, 9.536], ["M9", 70.672, 11.536], ["M9", 70.672, 13.536], ["M9", 70.672, 15.536], ["M9", 70.672, 17.536], ["M9", 70.672, 19.536],
  ["M9", 70.672, 89.552], ["M9", 70.672, 91.552], ["M9", 70.672, 93.552], ["M9", 70.672, 95.552], ["M9", 70.672, 97.552], ["M9", 70.672, 99.552], ["M9", 70.672, 101.552], ["M9", 70.672, 103.552], ["M9", 70.672, 105.552],
  ["M9", 70.672, 175.568], ["M9", 70.672, 177.568], ["M9", 70.672, 179.568], ["M9", 70.672, 181.568], ["M9", 70.672, 183.568], ["M9", 70.672, 185.568], ["M9", 70.672, 187.568], ["M9", 70.672, 189.568], ["M9", 70.672, 191.568],
  ["M9", 113.680, 46.544], ["M9", 113.680, 48.544], ["M9", 113.680, 50.544], ["M9", 113.680, 52.544], ["M9", 113.680, 54.544], ["M9", 113.680, 56.544], ["M9", 113.680, 58.544], ["M9", 113.680, 60.544], ["M9", 113.680, 62.544],
  ["M9", 113.680, 132.560], ["M9", 113.680, 134.560], ["M9", 113.680, 136.560], ["M9", 113.680, 138.560], ["M9", 113.680, 140.560], ["M9", 113.680, 142.560], ["M9", 113.680, 144.560], ["M9", 113.680, 146.560], ["M9", 113.680, 148.560],
  ["M9", 156.688, 3.536], ["M9", 156.688, 5.536], ["M9", 156.688, 7.536], ["M9", 156.688, 9.536], ["M9", 156.688, 11.536], ["M9", 156.688, 13.536], ["M9", 156.688, 15.536], ["M9", 156.688, 17.536], ["M9", 156.688, 19.536],
  ["M9", 156.688, 89.552], ["M9", 156.688, 91.552], ["M9", 156.688, 93.552], ["M9", 156.688, 95.552], ["M9", 156.688, 97.552], ["M9", 156.688, 99.552], ["M9", 156.688, 101.552], ["M9", 156.688, 103.552], ["M9", 156.688, 105.552],
  ["M9", 156.688, 175.568], ["M9", 156.688, 177.568], ["M9", 156.688, 179.568], ["M9", 156.688, 181.568], ["M9", 156.688, 183.568], ["M9", 156.688, 185.568], ["M9", 156.688, 187.568], ["M9", 156.688, 189.568], ["M9", 156.688, 191.568],
  ["M9", 199.696, 46.544], ["M9", 199.696, 48.544], ["M9", 199.696, 50.544], ["M9", 199.696, 52.544], ["M9", 199.696, 54.544], ["M9", 199.696, 56.544], ["M9", 199.696, 58.544], ["M9", 199.696, 60.544], ["M9", 199.696, 62.544],
  ["M9", 199.696, 132.560], ["M9", 199.696, 134.560], ["M9", 199.696, 136.560], ["M9", 199.696, 138.560], ["M9", 199.696, 140.560], ["M9", 199.696, 142.560], ["M9", 199.696, 144.560], ["M9", 199.696, 146.560], ["M9", 199.696, 148.560],
  ["M9", 242.704, 3.536], ["M9", 242.704, 5.536], ["M9", 242.704, 7.536], ["M9", 242.704, 9.536], ["M9", 242.704, 11.536], ["M9", 242.704, 13.536], ["M9", 242.704, 15.536], ["M9", 242.704, 17.536], ["M9", 242.704, 19.536],
  ["M9", 242.704, 89.552], ["M9", 242.704, 91.552], ["M9", 242.704, 93.552], ["M9", 242.704, 95.552], ["M9", 242.704, 97.552], ["M9", 242.704, 99.552], ["M9", 242.704, 101.552], ["M9", 242.704, 103.552], ["M9", 242.704, 105.552],
  ["M9", 242.704, 175.568], ["M9", 242.704, 177.568], ["M9", 242.704, 179.568], ["M9", 242.704, 181.568], ["M9", 242.704, 183.568], ["M9", 242.704, 185.568], ["M9", 242.704, 187.568], ["M9", 242.704, 189.568], ["M9", 242.704, 191.568],
]
# END BUMP SOURCES
