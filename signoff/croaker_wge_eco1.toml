# Croaker-WGE ECO 1: release 1.2's block changed in metal on its spare cells
include = "signoff/croaker_wge.limits.toml"
name = "croaker_wge_eco1"
design = "eco/1/design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/croaker_wge/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/croaker_wge/eco1/6_final.odb"
gds = "build/flow/results/asap7/croaker_wge/eco1/6_final.gds"

# Metal-only change on release 1.2's signed-off block, routed on M1 to M5
[frozen]
start = "build/flow/results/asap7/croaker_wge/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 1 connects spare cells on M1 to M5 alone, so the clock trunk and reserved tracks on M6 and M7, the straps on M8 and M9 and the vias between them keep release 1.2's shapes"

# SRAM views are the kit's; the behavioural models are our own
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/croaker_wge.sdc", "flow/constraints/scan.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/croaker_wge.sdc", "flow/constraints/scan.sdc"]
vars = { MODE = "shift" }

# ECO 1 adds, removes, moves and resizes no cell, hold keeps release 1.2's margin,
# and power stays within 1% above release 1.2's (run full-15: 70.323 mW)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 38 nets that ECO 1 connects: 15 new, 17 that gain or lose a pin and 6 tie
# nets (doc/plan.rst, "ECO 1")
[[goal]]
figure = "nets_rerouted"
max = 38

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.002

[[goal]]
figure = "power_mw"
max = 71.03

# Clock tree targets of the specification
[[goal]]
figure = "clock_skew_ns"
max = 0.08

[[goal]]
figure = "clock_latency_ns"
max = 0.35

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and functional mode holds scan_en and test_mode low"

# Port budgets that the locked limits leave out. Shift mode keeps the functional
# budgets on the interface ports, the chain ends get a third of their clock's period,
# and every input is driven by the same buffer as the locked ports.
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 33.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 33.3]
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge", "u_control.core_busy_flag", "u_control.enable", "u_control.request", "u_control.u_sync_enable.q"]
reason = "level signals of the enable, busy and event handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.first"]
reason = "core_rst_n is asynchronous to core_clk and reaches only the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_control.u_sync_fabric_reset.first"]
reason = "the fabric reset reaches the core only through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.core_reset_flag"]
reason = "the core reset level reaches the fabric status only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.head_tag", "u_control.head_pass_cycles", "u_control.head_group_end"]
to = ["u_control.last_tile_tag", "u_control.last_pass_cycles", "u_control.groups_done"]
reason = "event fields are held while the four-phase request is high, and the fabric takes them only on the synchronized request"

# Inputs that no register reads: ahb_hwdata[31:2], bit by bit, so that bits 1 and 0
# stay held to the check
[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]",
  "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "AHB-Lite treats SEQ like NONSEQ here, and the registers' writable bits are ahb_hwdata[1:0], so the rest of the write data is ignored"
