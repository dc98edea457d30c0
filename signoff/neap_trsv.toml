# neap_trsv sign-off
include = "signoff/neap_trsv.limits.toml"
design = "design.json"

[vars]
build = "build/neap_trsv"
lane = "build/trsv_lane"

[files]
synth = "$build/synth/neap_trsv.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/neap_trsv.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/neap_trsv.sdc"]
vars = { SDC_MODE = "shift" }

# Hardened lane, placed four times
[[macro]]
name = "trsv_lane"
lef = "$lane/abstract/trsv_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/abstract/trsv_lane_slow.lib", typical = "$lane/abstract/trsv_lane_typical.lib", fast = "$lane/abstract/trsv_lane_fast.lib" }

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

# Crossings between clk and hclk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_reset.*", "u_reset.u_core_reset_hclk.*"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset.u_host_reset.*", "u_reset.u_host_reset_clk.*"]
modes = ["func"]
reason = "the bus reset is asserted asynchronously and released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_reset.stage2"]
to = ["u_reset.u_core_running_sync.*"]
modes = ["func"]
reason = "the synchronized core reset is followed on the hclk side through a two-flop synchronizer, so that no command is sent before the clk side can take it"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.request", "u_command_crossing.acknowledge"]
reason = "four-phase request and acknowledge of the command crossing, each a single register into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.busy_q", "u_status_crossing.unloading_q"]
reason = "busy and unloading levels, each registered on clk before its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_crossing.u_snapshot.toggle", "u_status_crossing.u_unloaded.toggle", "u_status_crossing.u_deadlock.toggle", "u_status_crossing.u_stream.toggle"]
reason = "status events cross as toggles, each a single register into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_crossing.held_payload"]
to = ["u_command_crossing.command"]
reason = "the payload is held from the raised request until its acknowledge and is taken on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.snapshot_finished", "u_status_crossing.snapshot_cycles", "u_status_crossing.snapshot_columns", "u_status_crossing.snapshot_rows"]
to = ["u_registers.irq_status", "u_registers.cycles", "u_registers.columns", "u_registers.rows_done"]
reason = "the run snapshot is held from the flip of its toggle until the next run ends, and the register block takes it on the synchronized toggle event"
