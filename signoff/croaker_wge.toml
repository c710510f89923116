# Croaker-WGE sign-off: one flat level
include = "signoff/croaker_wge.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/croaker_wge/base/1_2_yosys.v"
odb = "build/flow/results/asap7/croaker_wge/base/6_final.odb"
gds = "build/flow/results/asap7/croaker_wge/base/6_final.gds"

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
