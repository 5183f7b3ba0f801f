# Matutum-AMO sign-off configuration
include = "signoff/matutum_amo.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/matutum_amo/base/1_2_yosys.v"
odb = "build/flow/results/asap7/matutum_amo/base/6_final.odb"
gds = "build/flow/results/asap7/matutum_amo/base/6_final.gds"

# Modes
[[mode]]
name = "high_rate"
sdc = ["constraints/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc = ["constraints/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The kit ships only an empty stub of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Scan is inserted by the flow
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Port drivers and loads, as the constraints set them. Scan shift has no port
# budget of its own, so every port is held to 0.5 ns there, the tightest
# functional budget.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan chain ends in the functional modes, where they are idle and the
# constraints give them half a core period
[[timing.port]]
name = "scan_*"
modes = ["high_rate", "low_rate"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Coverage exclusions
[[coverage.exclude]]
module = "amo_rate_control"
text = ["default: begin"]
reason = "the state register only ever takes the 18 named codes of its enum, because reset and every transition assign one of them"
