# Matutum-AMO sign-off configuration
include = "signoff/matutum_amo.limits.toml"
design = "design.json"
# The block holds about three times the planned cells, so every tool gets four times its time
patience = 4

# The ECO stage's flow variant holds the final layout; -D variant=base judges the routed layout before it
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/matutum_amo/base/1_2_yosys.v"
odb = "build/flow/results/asap7/matutum_amo/$variant/6_final.odb"
gds = "build/flow/results/asap7/matutum_amo/$variant/6_final.gds"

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
# The kit's models OR each write into the stored word, so every macro is simulated with the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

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

# Ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave serves single transfers, so burst type, protection and the sequential bit of HTRANS change nothing (the interface's AHB-Lite port table)"

[[allow]]
what = "constant_output"
names = ["dfi_frequency[1]", "dfi_frequency[2]", "dfi_frequency[3]", "dfi_frequency[4]"]
reason = "dfi_frequency is 0 for the high rate and 1 for the low rate, so its upper four bits stay 0"

[[allow]]
what = "constant_output"
names = ["dfi_pc0_row[22]", "dfi_pc0_row[23]", "dfi_pc0_row[24]", "dfi_pc0_row[25]", "dfi_pc0_row[26]", "dfi_pc0_row[27]", "dfi_pc0_row[28]", "dfi_pc0_row[29]", "dfi_pc0_row[30]", "dfi_pc0_row[31]", "dfi_pc0_row[32]", "dfi_pc0_row[33]", "dfi_pc0_row[34]", "dfi_pc0_row[35]", "dfi_pc0_row[36]", "dfi_pc0_row[37]", "dfi_pc0_row[38]", "dfi_pc0_row[39]", "dfi_pc1_row[22]", "dfi_pc1_row[23]", "dfi_pc1_row[24]", "dfi_pc1_row[25]", "dfi_pc1_row[26]", "dfi_pc1_row[27]", "dfi_pc1_row[28]", "dfi_pc1_row[29]", "dfi_pc1_row[30]", "dfi_pc1_row[31]", "dfi_pc1_row[32]", "dfi_pc1_row[33]", "dfi_pc1_row[34]", "dfi_pc1_row[35]", "dfi_pc1_row[36]", "dfi_pc1_row[37]", "dfi_pc1_row[38]", "dfi_pc1_row[39]"]
reason = "bits 39 to 22 of the row command word are zero in every command (the interface's row command word)"

[[allow]]
what = "constant_output"
names = ["dfi_pc0_col[2]", "dfi_pc0_col[18]", "dfi_pc0_col[19]", "dfi_pc0_col[20]", "dfi_pc0_col[21]", "dfi_pc0_col[22]", "dfi_pc0_col[23]", "dfi_pc0_col[24]", "dfi_pc0_col[25]", "dfi_pc0_col[26]", "dfi_pc0_col[27]", "dfi_pc0_col[28]", "dfi_pc0_col[29]", "dfi_pc0_col[30]", "dfi_pc0_col[31]", "dfi_pc1_col[2]", "dfi_pc1_col[18]", "dfi_pc1_col[19]", "dfi_pc1_col[20]", "dfi_pc1_col[21]", "dfi_pc1_col[22]", "dfi_pc1_col[23]", "dfi_pc1_col[24]", "dfi_pc1_col[25]", "dfi_pc1_col[26]", "dfi_pc1_col[27]", "dfi_pc1_col[28]", "dfi_pc1_col[29]", "dfi_pc1_col[30]", "dfi_pc1_col[31]"]
reason = "the column opcodes are 0 to 3, so bit 2 is zero; bits 31 to 19 are zero in every command; bit 18, the top bit of an MRS value, is zero because the rate control builds each value from a 5-bit write latency and a 6-bit read latency (the interface's column command word)"

# Clock-domain crossings and asynchronous inputs, after the crossings section of the
# specification. The core clock is clk_high or clk_low by mode; the fabric clock runs apart.

# The link ports close at once on a core reset. This entry comes first, so that the synchronizer entries judge only flops.
[[crossing]]
scheme = "other"
from = ["core_reset_sync.stage", "request_fifo.fifo.pop_request", "response_fifo.fifo.push_request"]
to = ["req_ready", "rsp_valid"]
reason = "the core side's busy level of each FIFO, its local reset ANDed with one state flop, gates req_ready and rsp_valid after their port registers, so that no link transfer is taken once a core reset asserts; it reaches those two ports and no flop of the fabric side, which takes the level only through its synchronizer"

# Single-bit levels and handshakes, each from a register into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["register_bridge.abort_seen", "register_bridge.core_acknowledge", "register_bridge.fabric_request",
    "request_fifo.fifo.pop_request", "request_fifo.fifo.pop_respond", "request_fifo.fifo.push_request",
    "request_fifo.fifo.push_respond", "response_fifo.fifo.pop_request", "response_fifo.fifo.pop_respond",
    "response_fifo.fifo.push_request", "response_fifo.fifo.push_respond", "request_fifo.fifo.pop_open_register",
    "response_fifo.fifo.pop_open_register", "register_bridge.core_recovered", "register_bridge.fabric_recovered",
    "register_bridge.reset_tag", "register_bridge.reset_tag_echo", "core_reset_sync.stage", "fabric_reset_sync.stage"]
reason = "handshake levels of the register bridge and of the FIFOs' reset handshakes, the bridge's reset tag and its echo, the pop side's open level, and the busy level of each FIFO side and the settled level of each bridge half, which is the local reset ANDed with one state flop, each taken by a two-flop synchronizer of the other domain"

# FIFO pointers, whose synchronizers the FIFO's own reset handshake clears
[[crossing]]
scheme = "synchroniser"
from = ["request_fifo.fifo.write_gray", "request_fifo.fifo.read_gray", "response_fifo.fifo.write_gray",
    "response_fifo.fifo.read_gray"]
gated_by = ["request_fifo.fifo.push_request", "request_fifo.fifo.pop_request", "response_fifo.fifo.push_request",
    "response_fifo.fifo.pop_request", "request_fifo.fifo.push_respond", "request_fifo.fifo.pop_respond",
    "response_fifo.fifo.push_respond", "response_fifo.fifo.pop_respond"]
reason = "Gray-coded FIFO pointers, of which one bit changes at a time, each bit into its own two-flop synchronizer; the FIFO's reset handshake clears the copies when either side resets"

# FIFO words and the register bridge's held request and result
[[crossing]]
scheme = "qualified"
from = ["request_fifo.fifo.store", "response_fifo.fifo.store", "register_bridge.held_address",
    "register_bridge.held_write", "register_bridge.held_write_data", "register_bridge.result_data",
    "register_bridge.result_error"]
reason = "FIFO words are read only after the synchronized write pointer shows them written, and the bridge's held request and result are taken only after the synchronized handshake level shows them stable"

# The AHB slave's bus release
[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["ahb_slave.bus_in_reset"]
reason = "a single flop, set by the fabric reset, releases the AHB bus at the first edge after the reset ends, so that an access in the first cycle after the reset is answered with wait states; its output has a whole fabric period, less the logic behind it, to settle, where a synchronizer would give two"

# Resets: each reset pin asserts asynchronously and releases through a synchronizer of the domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["core_reset_sync.stage", "power_on_reset_sync.stage", "fabric_reset_sync.stage", "register_bridge.core_reset_sync.stage",
    "register_bridge.fabric_reset_sync.stage", "register_bridge.core_reset_catch.stage", "clock_mux.*"]
reason = "the reset pins clear asynchronously only the reset synchronizers of their own domain, which release after two flops of its clock, the power-on synchronizer, which takes both pins, the clock mux's flops, which only power-on resets, and the register bridge's catch of the core reset, a one-flop reset synchronizer of the fabric clock that feeds only the two-flop synchronizer core_in_reset_sync, in test mode too, so that the fabric half sees every core reset however short; the FIFOs and the bridge otherwise carry a reset into the other domain only as a level through a synchronizer"

# Glitch-free clock mux. Its output gate comes first, so that the synchronizer entries below judge only flops.
[[crossing]]
scheme = "other"
from = ["clock_mux.enable_high_flop", "clock_mux.enable_low_flop"]
to = ["clock_mux.output_gate"]
reason = "each PLL clock's own falling-edge enable gates it in the AO222 output gate, and the other clock's enable is low there whenever this side is enabled, since a side enables only after the other side's enable has fallen; the rate-change netlist simulation checks the gate's output for short pulses"

[[crossing]]
scheme = "synchroniser"
from = ["clock_mux.enable_high_flop", "clock_mux.enable_low_flop"]
to = ["clock_mux.sync_low_first", "clock_mux.sync_high_first", "rate_control.enable_sync.stage"]
gated_by = ["rate_control.select_low"]
reason = "a side's enable, once low, lets the other side's synchronizer take the select; the rate control waits on the synchronized low-side enable"

[[crossing]]
scheme = "synchroniser"
from = ["rate_control.select_low"]
to = ["clock_mux.sync_low_first", "clock_mux.sync_high_first"]
gated_by = ["clock_mux.enable_high_flop", "clock_mux.enable_low_flop"]
reason = "the select is a register that changes only with both pseudo-channels in self-refresh, and each side's synchronizer takes it only while the other side's enable is low"
