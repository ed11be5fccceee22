# four-state X check in Icarus
FOURSTATE_DIR = $(BUILD)/fourstate

.PHONY: fourstate

$(FOURSTATE_DIR)/fourstate.vvp: tb/fourstate_tb.sv $(RTL_MODELS) $(RTL_FILES)
	mkdir -p $(@D)
	iverilog -g2012 -s fourstate_tb -o $@ $(RTL_MODELS) $(RTL_FILES) tb/fourstate_tb.sv

fourstate: $(FOURSTATE_DIR)/fourstate.vvp
	vvp -n $< | tee $(FOURSTATE_DIR)/fourstate.log
	grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/fourstate.log
