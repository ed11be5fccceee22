`verilator_config

// kit ICG model, copied at build time
lint_off -file "*/icg_asap7_l.v"

// shared constants, not every unit reads every one
lint_off -rule UNUSEDPARAM -file "*/spe_pkg.sv"

// the divider phase clears asynchronously, the release counter synchronously
lint_off -rule SYNCASYNCNET -file "*/spe_clock_div.sv" -match "*rst_sync_n*"

// plain synchronizer mode leaves the clear unused
lint_off -rule UNUSEDSIGNAL -file "*/spe_sync.sv" -match "*clear_n*"

// protection bits, scan inputs and byte offsets are not used by the RTL
lint_off -rule UNUSEDSIGNAL -file "*/arjuno_spe.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/arjuno_spe.sv" -match "*prot*"
lint_off -rule UNUSEDSIGNAL -file "*/spe_axi_regs.sv" -match "*s_axi_*addr*"

// the merged write word is wider than any register field
lint_off -rule UNUSEDSIGNAL -file "*/spe_axi_regs.sv" -match "*write_merged*"
