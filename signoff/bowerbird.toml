include = "signoff/bowerbird.limits.toml"
design = "design.json"
patience = 3

# A top built in another folder is signed off with -D top_build=FOLDER.
[vars]
top_build = "build/bowerbird"

[files]
synth = "$top_build/results/1_2_yosys.v"
odb = "$top_build/results/6_final.odb"
gds = "$top_build/results/6_final.gds"

[routing]
top_supply_layer = "M9"

[[mode]]
name = "func"
sdc = ["constraints/bowerbird/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bowerbird/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bowerbird/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "snoop_slice"
lef = "build/snoop_slice/snoop_slice.lef"
gds = "build/snoop_slice/results/6_final.gds"
lib = { slow = "build/snoop_slice/snoop_slice_slow.lib", typical = "build/snoop_slice/snoop_slice_typical.lib", fast = "build/snoop_slice/snoop_slice_fast.lib" }

# Bump feed points, written by make top-bumps (flow/bowerbird/bumps.tcl): each rail's bumps 50 um
# apart on M9, the rails alternating up each column 25 um apart, taken at every strap of the rail
# under the 16 um pad.
[power]
sources.VDD = [
  ["M9", 21.980, 12.380], ["M9", 16.580, 12.380], ["M9", 11.180, 12.380], ["M9", 70.580, 12.380], ["M9", 65.180, 12.380], ["M9", 59.780, 12.380], ["M9", 119.180, 12.380], ["M9", 113.780, 12.380], ["M9", 108.380, 12.380], ["M9", 167.780, 12.380], ["M9", 162.380, 12.380], ["M9", 156.980, 12.380], ["M9", 221.780, 12.380], ["M9", 216.380, 12.380], ["M9", 210.980, 12.380], ["M9", 270.380, 12.380], ["M9", 264.980, 12.380], ["M9", 259.580, 12.380], ["M9", 318.980, 12.380], ["M9", 313.580, 12.380], ["M9", 308.180, 12.380],
  ["M9", 21.980, 62.380], ["M9", 16.580, 62.380], ["M9", 11.180, 62.380], ["M9", 70.580, 62.380], ["M9", 65.180, 62.380], ["M9", 59.780, 62.380], ["M9", 119.180, 62.380], ["M9", 113.780, 62.380], ["M9", 108.380, 62.380], ["M9", 167.780, 62.380], ["M9", 162.380, 62.380], ["M9", 156.980, 62.380], ["M9", 221.780, 62.380], ["M9", 216.380, 62.380], ["M9", 210.980, 62.380], ["M9", 270.380, 62.380], ["M9", 264.980, 62.380], ["M9", 259.580, 62.380], ["M9", 318.980, 62.380], ["M9", 313.580, 62.380], ["M9", 308.180, 62.380],
  ["M9", 21.980, 112.380], ["M9", 16.580, 112.380], ["M9", 11.180, 112.380], ["M9", 70.580, 112.380], ["M9", 65.180, 112.380], ["M9", 59.780, 112.380], ["M9", 119.180, 112.380], ["M9", 113.780, 112.380], ["M9", 108.380, 112.380], ["M9", 167.780, 112.380], ["M9", 162.380, 112.380], ["M9", 156.980, 112.380], ["M9", 221.780, 112.380], ["M9", 216.380, 112.380], ["M9", 210.980, 112.380], ["M9", 270.380, 112.380], ["M9", 264.980, 112.380], ["M9", 259.580, 112.380], ["M9", 318.980, 112.380], ["M9", 313.580, 112.380], ["M9", 308.180, 112.380],
  ["M9", 21.980, 162.380], ["M9", 16.580, 162.380], ["M9", 11.180, 162.380], ["M9", 70.580, 162.380], ["M9", 65.180, 162.380], ["M9", 59.780, 162.380], ["M9", 119.180, 162.380], ["M9", 113.780, 162.380], ["M9", 108.380, 162.380], ["M9", 167.780, 162.380], ["M9", 162.380, 162.380], ["M9", 156.980, 162.380], ["M9", 221.780, 162.380], ["M9", 216.380, 162.380], ["M9", 210.980, 162.380], ["M9", 270.380, 162.380], ["M9", 264.980, 162.380], ["M9", 259.580, 162.380], ["M9", 318.980, 162.380], ["M9", 313.580, 162.380], ["M9", 308.180, 162.380],
  ["M9", 21.980, 212.380], ["M9", 16.580, 212.380], ["M9", 11.180, 212.380], ["M9", 70.580, 212.380], ["M9", 65.180, 212.380], ["M9", 59.780, 212.380], ["M9", 119.180, 212.380], ["M9", 113.780, 212.380], ["M9", 108.380, 212.380], ["M9", 167.780, 212.380], ["M9", 162.380, 212.380], ["M9", 156.980, 212.380], ["M9", 221.780, 212.380], ["M9", 216.380, 212.380], ["M9", 210.980, 212.380], ["M9", 270.380, 212.380], ["M9", 264.980, 212.380], ["M9", 259.580, 212.380], ["M9", 318.980, 212.380], ["M9", 313.580, 212.380], ["M9", 308.180, 212.380],
]
sources.VSS = [
  ["M9", 19.280, 37.380], ["M9", 13.880, 37.380], ["M9", 8.480, 37.380], ["M9", 67.880, 37.380], ["M9", 62.480, 37.380], ["M9", 57.080, 37.380], ["M9", 121.880, 37.380], ["M9", 116.480, 37.380], ["M9", 111.080, 37.380], ["M9", 170.480, 37.380], ["M9", 165.080, 37.380], ["M9", 159.680, 37.380], ["M9", 219.080, 37.380], ["M9", 213.680, 37.380], ["M9", 208.280, 37.380], ["M9", 267.680, 37.380], ["M9", 262.280, 37.380], ["M9", 256.880, 37.380], ["M9", 321.680, 37.380], ["M9", 316.280, 37.380], ["M9", 310.880, 37.380],
  ["M9", 19.280, 87.380], ["M9", 13.880, 87.380], ["M9", 8.480, 87.380], ["M9", 67.880, 87.380], ["M9", 62.480, 87.380], ["M9", 57.080, 87.380], ["M9", 121.880, 87.380], ["M9", 116.480, 87.380], ["M9", 111.080, 87.380], ["M9", 170.480, 87.380], ["M9", 165.080, 87.380], ["M9", 159.680, 87.380], ["M9", 219.080, 87.380], ["M9", 213.680, 87.380], ["M9", 208.280, 87.380], ["M9", 267.680, 87.380], ["M9", 262.280, 87.380], ["M9", 256.880, 87.380], ["M9", 321.680, 87.380], ["M9", 316.280, 87.380], ["M9", 310.880, 87.380],
  ["M9", 19.280, 137.380], ["M9", 13.880, 137.380], ["M9", 8.480, 137.380], ["M9", 67.880, 137.380], ["M9", 62.480, 137.380], ["M9", 57.080, 137.380], ["M9", 121.880, 137.380], ["M9", 116.480, 137.380], ["M9", 111.080, 137.380], ["M9", 170.480, 137.380], ["M9", 165.080, 137.380], ["M9", 159.680, 137.380], ["M9", 219.080, 137.380], ["M9", 213.680, 137.380], ["M9", 208.280, 137.380], ["M9", 267.680, 137.380], ["M9", 262.280, 137.380], ["M9", 256.880, 137.380], ["M9", 321.680, 137.380], ["M9", 316.280, 137.380], ["M9", 310.880, 137.380],
  ["M9", 19.280, 187.380], ["M9", 13.880, 187.380], ["M9", 8.480, 187.380], ["M9", 67.880, 187.380], ["M9", 62.480, 187.380], ["M9", 57.080, 187.380], ["M9", 121.880, 187.380], ["M9", 116.480, 187.380], ["M9", 111.080, 187.380], ["M9", 170.480, 187.380], ["M9", 165.080, 187.380], ["M9", 159.680, 187.380], ["M9", 219.080, 187.380], ["M9", 213.680, 187.380], ["M9", 208.280, 187.380], ["M9", 267.680, 187.380], ["M9", 262.280, 187.380], ["M9", 256.880, 187.380], ["M9", 321.680, 187.380], ["M9", 316.280, 187.380], ["M9", 310.880, 187.380],
  ["M9", 19.280, 237.380], ["M9", 13.880, 237.380], ["M9", 8.480, 237.380], ["M9", 67.880, 237.380], ["M9", 62.480, 237.380], ["M9", 57.080, 237.380], ["M9", 121.880, 237.380], ["M9", 116.480, 237.380], ["M9", 111.080, 237.380], ["M9", 170.480, 237.380], ["M9", 165.080, 237.380], ["M9", 159.680, 237.380], ["M9", 219.080, 237.380], ["M9", 213.680, 237.380], ["M9", 208.280, 237.380], ["M9", 267.680, 237.380], ["M9", 262.280, 237.380], ["M9", 256.880, 237.380], ["M9", 321.680, 237.380], ["M9", 316.280, 237.380], ["M9", 310.880, 237.380],
]
# APB and scan budgets: 40% of the 10 ns period outside.

[[timing.port]]
name = "apb_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port is driven by a BUFx4 and loads 4 fF, as the SDC of each mode sets.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift the core ports keep their functional delays against the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps the top's flops for their scan twins and stitches its own chains, one a scan_in bit that reaches no slice, after the first placement"

# APB CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_register_crossing.acknowledge", "u_core_reset.stages"]
reason = "four-phase request and acknowledge levels, and the synchronized core reset seen from the APB side, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_register", "u_apb_slave.request_write", "u_apb_slave.request_bit"]
reason = "held from the rise of request until acknowledge falls, and read by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.access_read_data", "u_control_registers.access_error"]
to = ["apb_prdata", "apb_pslverr"]
reason = "kept out of the core reset and loaded only when the core serves a request, which it never does in reset. They hold from the rise of acknowledge until request has fallen and the core serves the next one, and reach the APB bus only in the access that the synchronized acknowledge completes, which drops request at its last edge. A core reset shorter than four apb_clk cycles is the exception (Bowerbird-HA interfaces, Resets)"

# SCAN INPUTS
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_ne.scan_in", "u_slice_nw.scan_in", "u_slice_se.scan_in", "u_slice_sw.scan_in"]
modes = ["func", "bist"]
reason = "each slice reads its scan inputs only at the scan multiplexers of its chains' first registers, which func and bist hold on functional data"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through the two reset synchronizers"

# The clock gates instantiate the kit's ICG cell, which the bench simulates from this model.
[sim]
models = ["models/ICGx1_ASAP7_75t_L.sv"]

# PORT BITS THAT THE INTERFACE LEAVES UNUSED
[[allow]]
what = "constant_output"
names = [
  "mesh_cpl_data[16]", "mesh_cpl_data[17]", "mesh_cpl_data[18]", "mesh_cpl_data[19]", "mesh_cpl_data[20]", "mesh_cpl_data[21]", "mesh_cpl_data[22]", "mesh_cpl_data[23]",
  "mesh_cpl_data[24]", "mesh_cpl_data[25]", "mesh_cpl_data[26]", "mesh_cpl_data[27]", "mesh_cpl_data[28]", "mesh_cpl_data[29]", "mesh_cpl_data[30]", "mesh_cpl_data[31]",
  "mesh_cpl_data[32]", "mesh_cpl_data[33]", "mesh_cpl_data[34]", "mesh_cpl_data[35]", "mesh_cpl_data[36]", "mesh_cpl_data[37]", "mesh_cpl_data[38]", "mesh_cpl_data[39]",
  "mesh_cpl_data[40]", "mesh_cpl_data[41]", "mesh_cpl_data[42]", "mesh_cpl_data[43]", "mesh_cpl_data[44]", "mesh_cpl_data[45]", "mesh_cpl_data[46]", "mesh_cpl_data[47]",
  "mesh_cpl_data[48]", "mesh_cpl_data[49]", "mesh_cpl_data[50]", "mesh_cpl_data[51]", "mesh_cpl_data[52]", "mesh_cpl_data[53]", "mesh_cpl_data[54]", "mesh_cpl_data[55]",
  "mesh_cpl_data[56]", "mesh_cpl_data[57]", "mesh_cpl_data[58]", "mesh_cpl_data[59]", "mesh_cpl_data[60]", "mesh_cpl_data[61]", "mesh_cpl_data[62]", "mesh_cpl_data[63]",
]
reason = "a completion carries the request's tag in its low 16 bits and zero above (Bowerbird-HA interfaces, Completions)"

[[allow]]
what = "constant_output"
names = [
  "snoop_data[58]", "snoop_data[59]", "snoop_data[60]", "snoop_data[61]", "snoop_data[62]", "snoop_data[63]", "snoop_data[64]", "snoop_data[65]",
  "snoop_data[66]", "snoop_data[67]", "snoop_data[68]", "snoop_data[69]", "snoop_data[70]", "snoop_data[71]", "snoop_data[72]", "snoop_data[73]",
  "snoop_data[74]", "snoop_data[75]", "snoop_data[76]", "snoop_data[77]", "snoop_data[78]", "snoop_data[79]", "snoop_data[80]", "snoop_data[81]",
  "snoop_data[82]", "snoop_data[83]", "snoop_data[84]", "snoop_data[85]", "snoop_data[86]", "snoop_data[87]", "snoop_data[88]", "snoop_data[89]",
  "snoop_data[90]", "snoop_data[91]", "snoop_data[92]", "snoop_data[93]", "snoop_data[94]", "snoop_data[95]",
]
reason = "snoop tags use bits 14 to 0 of the 21-bit tag field, and bits 95 to 64 are reserved (Bowerbird-HA specification, Units, tag table; Bowerbird-HA interfaces, Fragments and snoops)"

[[allow]]
what = "constant_output"
names = [
  "mem_wr_command[38]", "mem_wr_command[39]", "mem_wr_command[40]", "mem_wr_command[43]", "mem_wr_command[44]", "mem_wr_command[45]", "mem_wr_command[46]", "mem_wr_command[47]",
  "mem_wr_command[48]", "mem_wr_command[49]", "mem_wr_command[50]", "mem_wr_command[51]", "mem_wr_command[52]", "mem_wr_command[53]", "mem_wr_command[54]", "mem_wr_command[55]",
  "mem_wr_command[56]", "mem_wr_command[57]", "mem_wr_command[58]", "mem_wr_command[59]", "mem_wr_command[60]", "mem_wr_command[61]", "mem_wr_command[62]", "mem_wr_command[63]",
]
reason = "bits 6 to 4 of a write's tag are zero for fragments and evictions alike, and bits 63 to 43 are reserved (Bowerbird-HA specification, Units, tag table; Bowerbird-HA interfaces, Memory writes)"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
  "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "the only writable register bit is bit 0 of CONTROL, so the other write data bits are not read (Bowerbird-HA interfaces, Registers)"

[[allow]]
what = "unread_input"
names = [
  "mesh_req_header[53]", "mesh_req_header[54]", "mesh_req_header[55]", "mesh_req_header[72]", "mesh_req_header[73]", "mesh_req_header[74]", "mesh_req_header[75]", "mesh_req_header[76]",
  "mesh_req_header[77]", "mesh_req_header[78]", "mesh_req_header[79]", "mesh_req_header[80]", "mesh_req_header[81]", "mesh_req_header[82]", "mesh_req_header[83]", "mesh_req_header[84]",
  "mesh_req_header[85]", "mesh_req_header[86]", "mesh_req_header[87]", "mesh_req_header[88]", "mesh_req_header[89]", "mesh_req_header[90]", "mesh_req_header[91]", "mesh_req_header[92]",
  "mesh_req_header[93]", "mesh_req_header[94]", "mesh_req_header[95]", "mesh_req_header[96]", "mesh_req_header[97]", "mesh_req_header[98]", "mesh_req_header[99]", "mesh_req_header[100]",
  "mesh_req_header[101]", "mesh_req_header[102]", "mesh_req_header[103]", "mesh_req_header[104]", "mesh_req_header[105]", "mesh_req_header[106]", "mesh_req_header[107]", "mesh_req_header[108]",
  "mesh_req_header[109]", "mesh_req_header[110]", "mesh_req_header[111]", "mesh_req_header[112]", "mesh_req_header[113]", "mesh_req_header[114]", "mesh_req_header[115]", "mesh_req_header[116]",
  "mesh_req_header[117]", "mesh_req_header[118]", "mesh_req_header[119]", "mesh_req_header[120]", "mesh_req_header[121]", "mesh_req_header[122]", "mesh_req_header[123]", "mesh_req_header[124]",
  "mesh_req_header[125]", "mesh_req_header[126]", "mesh_req_header[127]",
]
reason = "reserved header bits, ignored on inputs (Bowerbird-HA interfaces, Mesh requests)"

[[allow]]
what = "unread_input"
names = [
  "snoop_rsp_header[0]", "snoop_rsp_header[1]", "snoop_rsp_header[2]", "snoop_rsp_header[3]", "snoop_rsp_header[4]", "snoop_rsp_header[5]", "snoop_rsp_header[6]", "snoop_rsp_header[7]",
  "snoop_rsp_header[8]", "snoop_rsp_header[9]", "snoop_rsp_header[10]", "snoop_rsp_header[11]", "snoop_rsp_header[12]", "snoop_rsp_header[13]", "snoop_rsp_header[14]", "snoop_rsp_header[15]",
  "snoop_rsp_header[16]", "snoop_rsp_header[17]", "snoop_rsp_header[18]", "snoop_rsp_header[19]", "snoop_rsp_header[20]", "snoop_rsp_header[21]", "snoop_rsp_header[22]", "snoop_rsp_header[23]",
  "snoop_rsp_header[24]", "snoop_rsp_header[25]", "snoop_rsp_header[26]", "snoop_rsp_header[27]", "snoop_rsp_header[28]", "snoop_rsp_header[29]", "snoop_rsp_header[30]", "snoop_rsp_header[31]",
  "snoop_rsp_header[32]", "snoop_rsp_header[33]", "snoop_rsp_header[38]", "snoop_rsp_header[39]", "snoop_rsp_header[40]", "snoop_rsp_header[41]", "snoop_rsp_header[42]", "snoop_rsp_header[58]",
  "snoop_rsp_header[59]", "snoop_rsp_header[60]", "snoop_rsp_header[61]", "snoop_rsp_header[62]", "snoop_rsp_header[63]", "snoop_rsp_header[64]", "snoop_rsp_header[65]", "snoop_rsp_header[66]",
  "snoop_rsp_header[67]", "snoop_rsp_header[68]", "snoop_rsp_header[69]", "snoop_rsp_header[70]", "snoop_rsp_header[71]", "snoop_rsp_header[72]", "snoop_rsp_header[73]", "snoop_rsp_header[74]",
  "snoop_rsp_header[75]", "snoop_rsp_header[76]", "snoop_rsp_header[77]", "snoop_rsp_header[78]", "snoop_rsp_header[79]", "snoop_rsp_header[80]", "snoop_rsp_header[81]", "snoop_rsp_header[82]",
  "snoop_rsp_header[83]", "snoop_rsp_header[84]", "snoop_rsp_header[85]", "snoop_rsp_header[86]", "snoop_rsp_header[87]", "snoop_rsp_header[88]", "snoop_rsp_header[89]", "snoop_rsp_header[90]",
  "snoop_rsp_header[91]", "snoop_rsp_header[92]", "snoop_rsp_header[93]", "snoop_rsp_header[94]", "snoop_rsp_header[95]",
]
reason = "a response finds its snoop by tag alone, so its line is not read; tag bits above 14 are zero as sent, and the rest is reserved (Bowerbird-HA specification, Units, tag table; Bowerbird-HA interfaces, Fragments and snoops)"

[[allow]]
what = "unread_input"
names = [
  "mem_ack_data[4]", "mem_ack_data[5]", "mem_ack_data[6]", "mem_ack_data[8]", "mem_ack_data[9]", "mem_ack_data[10]", "mem_ack_data[11]", "mem_ack_data[12]",
  "mem_ack_data[13]", "mem_ack_data[14]", "mem_ack_data[15]", "mem_ack_data[16]", "mem_ack_data[17]", "mem_ack_data[18]", "mem_ack_data[19]", "mem_ack_data[20]",
  "mem_ack_data[21]", "mem_ack_data[22]", "mem_ack_data[23]", "mem_ack_data[24]", "mem_ack_data[25]", "mem_ack_data[26]", "mem_ack_data[27]", "mem_ack_data[28]",
  "mem_ack_data[29]", "mem_ack_data[30]", "mem_ack_data[31]",
]
reason = "acknowledgement tags carry zero in bits 6 to 4 as sent, and bits 31 to 8 are reserved (Bowerbird-HA specification, Units, tag table; Bowerbird-HA interfaces, Memory writes)"

[[allow]]
what = "unread_input"
names = [
  "tracker_update_data[39]", "tracker_update_data[40]", "tracker_update_data[41]", "tracker_update_data[42]", "tracker_update_data[43]", "tracker_update_data[44]", "tracker_update_data[45]", "tracker_update_data[46]",
  "tracker_update_data[47]", "tracker_update_data[48]", "tracker_update_data[49]", "tracker_update_data[50]", "tracker_update_data[51]", "tracker_update_data[52]", "tracker_update_data[53]", "tracker_update_data[54]",
  "tracker_update_data[55]", "tracker_update_data[56]", "tracker_update_data[57]", "tracker_update_data[58]", "tracker_update_data[59]", "tracker_update_data[60]", "tracker_update_data[61]", "tracker_update_data[62]",
  "tracker_update_data[63]",
]
reason = "reserved update bits, ignored on inputs (Bowerbird-HA interfaces, Read-tracker updates)"
