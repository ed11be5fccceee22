# rtl targets
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_MODELS = sim/fakeram_256x128.v sim/fakeram7_64x256.v $(BUILD)/rtl/icg_asap7_l.v
RTL_UNITS ?= spe_input spe_stats spe_solver spe_former spe_interp spe_array spe_output spe_axi_regs spe_frame_ctrl spe_clock_div

.PHONY: lint rtl-cells

# The kit models its ICG only in the R flavour, and our RTL names the L cell, so
# we copy the R model under the L name. Its delayed_* nets are driven only by
# timing checks with SDF, so we drop the specify block and use the pins directly.
$(BUILD)/rtl/icg_asap7_l.v: $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(@D)
	sed -n -e '/^`ifdef _udp_def_altos_latch_$$/,/^`endif/p' -e '/^module ICGx1_ASAP7_75t_R/,/^endmodule/{p;/^endmodule/q}' $< \
	  | sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/wire delayed_/d' -e 's/delayed_//g' -e 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' > $@

lint: $(BUILD)/rtl/icg_asap7_l.v
	verilator --lint-only -Wall --top-module arjuno_spe make/rtl_lint.vlt $(RTL_MODELS) $(RTL_FILES)

# macros and the clock gate stay black boxes in the count
$(BUILD)/rtl/icg_blackbox.v:
	mkdir -p $(@D)
	printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $@

rtl-cells: $(BUILD)/rtl/icg_blackbox.v
	for unit in $(RTL_UNITS); do \
	  yosys -q -p "read_verilog -lib $< sim/fakeram_256x128.v sim/fakeram7_64x256.v; read_slang $(RTL_FILES) --top $$unit; synth -top $$unit -flatten; tee -q -o $(BUILD)/rtl/$$unit.cells stat" > /dev/null; \
	  echo "$$unit $$(awk '/ cells$$/ {print $$1; exit}' $(BUILD)/rtl/$$unit.cells)"; \
	done
