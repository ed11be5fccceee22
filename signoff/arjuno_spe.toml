# Arjuno-SPE sign-off configuration: what follows the implementation
include = ["signoff/arjuno_spe.limits.toml", "signoff/arjuno_spe.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/arjuno_spe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/arjuno_spe_shift.sdc"]

# project models: the kit's 256x128 model ORs writes, the 64x256 has none
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# scan ports stand in the RTL but are wired only after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

# Budgets of ports that the specification leaves to the implementation.
# axi_phase is a clk-domain output that the AXI master uses as a clock enable.
[[timing.port]]
name = ["axi_phase"]
modes = ["func"]
output_ns = [0.0, 0.5]

# scan ports carry no data in func but keep a timed path to the first chain flop
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.455]

# shift at 100 MHz: the tester's share of the 10 ns cycle on every port
[[timing.port]]
name = ["scan_in*", "pix_*", "s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*", "pix_*", "s_axi_*", "irq", "axi_phase"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Coverage exclusions
# The former's sequencer state (9 of 16 codes) resets to STATE_IDLE and is only ever
# loaded with named codes, so its default arm never runs.
[[coverage.exclude]]
module = "spe_former"
text = ["default: begin"]
reason = "the 4-bit sequencer state resets to STATE_IDLE and every transition loads a named code, so the default arm for the 7 unused codes cannot be reached by any input sequence"

# AXI4-Lite inputs that the register file does not decode: registers are word aligned and the
# protection attributes are ignored (Interface, AXI4-Lite port)
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "address bits [1:0] and the protection attributes are ignored by the register file"

# Responses are OKAY (00) or SLVERR (10) only, so bit 0 is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, whose low bit is 0"

# reset synchronizers in the divider
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_div.rst_sync_n_reg", "u_clock_div.u_reset_sync.stage[*]_reg"]
reason = "rst_n asserts asynchronously and is released through a two-stage synchronizer in the clk domain"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_div.u_axi_reset_sync.stage[*]_reg"]
reason = "axi_rst_n is taken through a two-stage synchronizer in the clk domain on both edges"
