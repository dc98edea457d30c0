# trsv_lane sign-off, revision B0
include = "signoff/trsv_lane.limits.toml"
design = "designs/trsv_lane.json"

[vars]
build = "build/trsv_lane"

[files]
synth = "$build/synth/trsv_lane.v"
def = "$build/b0/final.def"
gds = "$build/b0/final.gds"

# B0 is an ECO on the routed A0 layout: cells are inserted or resized, and no more
[frozen]
start = "$build/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The cells that B0 moved, written by scripts/frozen_moves.py from this check's own start
# and final placements: legalization moved them up to 1.836 um to make room for the
# cells that B0 inserted or sized up
except = ["_054323_", "_056676_", "_056895_", "_056906_", "_056945_", "_062026_", "_064725_",
  "_075883_", "_080088_", "_088466_", "_088933_", "hold11111", "hold11114", "hold11115",
  "hold12651", "hold16803", "input174", "input190", "input241", "input338", "input420",
  "load_slew11126", "rebuffer2243", "rebuffer2420", "rebuffer2424", "rebuffer2476",
  "rebuffer5236", "rebuffer5941", "rebuffer5973", "rebuffer8372", "rebuffer8455",
  "rebuffer8552", "rebuffer8669", "rebuffer8774", "rebuffer9004",
  "u_fetch.g_store[0].data_q[119]$_DFF_P_", "u_fetch.g_store[1].data_q[171]$_DFF_P_",
  "u_fetch.response_in_data[120]$_DFF_P_", "u_fetch.response_in_data[85]$_DFF_P_",
  "u_fma_array.g_row[4].init_value_q[15]$_DFF_P_",
  "u_value_buffer.g_half[0].g_pair[1].u_macro.rdata[53]$_DFFE_PP_"]
reason = "B0 repairs hold at 10 ps uncertainty and slew at 110 ps on the routed A0 lane by inserting and resizing cells alone, with the macros, pins, power grid and clock tree frozen; a resized cell may move up to 10 um where it no longer fits"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trsv_lane_b0.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/trsv_lane_b0.sdc"]
vars = { SDC_MODE = "shift" }

# B0 clocks, 10 ps of hold uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.900
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets. Every spine-facing port is registered at the lane edge and faces a
# spine register of the top about 125 um away, which takes 300 ps of each cycle.
[[timing.port]]
name = ["rst_n", "mat_*", "xb_*", "ctl_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Scan and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM macros with the project's own models, since the kit's OR each write into the word
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# Reserved beat bits
[[allow]]
what = "unread_input"
names = ["mat_tdata[219]", "mat_tdata[220]", "mat_tdata[221]", "mat_tdata[222]", "mat_tdata[223]", "mat_tdata[224]", "mat_tdata[225]", "mat_tdata[226]", "mat_tdata[227]", "mat_tdata[228]", "mat_tdata[229]", "mat_tdata[230]", "mat_tdata[231]", "mat_tdata[232]", "mat_tdata[233]", "mat_tdata[234]", "mat_tdata[235]", "mat_tdata[236]", "mat_tdata[237]", "mat_tdata[238]", "mat_tdata[239]", "mat_tdata[240]", "mat_tdata[241]", "mat_tdata[242]", "mat_tdata[243]", "mat_tdata[244]", "mat_tdata[245]", "mat_tdata[246]", "mat_tdata[247]", "mat_tdata[248]", "mat_tdata[249]", "mat_tdata[250]", "mat_tdata[251]", "mat_tdata[252]", "mat_tdata[253]", "mat_tdata[254]", "mat_tdata[255]"]
reason = "bits 219 to 255 of a matrix beat are reserved and ignored (Interface, stream beat formats); the port keeps the stream's full 256-bit width"
