# Arjuno-SPE scan shift mode, times in ps
set sdc_dir [file dirname [file normalize [info script]]]

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test pins
# test_mode makes the divider's gate pass clk, so every flop shifts on clk and clk_axi needs
# no clock of its own. scan_en opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# rst_n is held inactive for the whole shift, so the reset synchronizer never clears a chain.
set_case_analysis 1 [get_ports rst_n]

source [file join $sdc_dir arjuno_spe_common.sdc]
source /opt/signoff/sdc.tcl

# scan chains
# The tester strobes at 100 MHz, and we leave it 40% of the shift cycle on either side.
set shift_clock [at_mean_arrival clk]
set_input_delay -max 4000 {*}$shift_clock [get_ports scan_in[*]]
set_input_delay -min 0 {*}$shift_clock [get_ports scan_in[*]]
set_output_delay -max 4000 {*}$shift_clock [get_ports scan_out[*]]
set_output_delay -min 0 {*}$shift_clock [get_ports scan_out[*]]

# functional ports
# The tester holds them steady during shift, and we give them the same window as the chains.
set held_inputs [get_ports -filter "direction == input" {pix_* s_axi_*}]
set held_outputs [get_ports -filter "direction == output" {pix_* s_axi_* irq axi_phase}]
set_input_delay -max 4000 {*}$shift_clock $held_inputs
set_input_delay -min 0 {*}$shift_clock $held_inputs
set_output_delay -max 4000 {*}$shift_clock $held_outputs
set_output_delay -min 0 {*}$shift_clock $held_outputs

# asynchronous reset
# axi_rst_n stays free during shift. It enters a two-flop synchronizer and forces the AXI
# handshake outputs low, so it keeps the functional mode's 500 ps bound on the wire and
# gates, with hold left out; the zero input delay only keeps check_setup clean. OpenSTA
# counts an output delay into a max delay that ends at the port, hence 4,500 ps there.
# As in the functional mode, the input delay is taken against the ideal clock edge: one
# against the mean arrival added the tree's latency (322 ps at SS in run signoff-2) to the
# paths that -ignore_clock_latency keeps to the 500 ps of wire and gates.
set axi_reset [get_ports axi_rst_n]
set_input_delay 0 -clock clk $axi_reset
set_max_delay 500 -ignore_clock_latency -from $axi_reset
set_max_delay 4500 -ignore_clock_latency -from $axi_reset -to $held_outputs
set_false_path -hold -from $axi_reset
