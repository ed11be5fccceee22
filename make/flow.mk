# flow targets
include flow/config.mk

THREADS ?= 8
export THREADS
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

KIT_DIR := $(BUILD)/kit
FLOW_DIR := $(BUILD)/flow
STAMP_DIR := $(FLOW_DIR)/stamps
SCRIPTS := flow/scripts
# The flow stages read the functional constraints (which source the common file). The shift
# constraints serve sign-off, the floorplan check and the views, which read them directly.
SDC_FILES := flow/sdc/arjuno_spe_func.sdc flow/sdc/arjuno_spe_common.sdc

export KIT_DIR
export OUT_DIR := $(FLOW_DIR)
export SDC_FUNC := flow/sdc/arjuno_spe_func.sdc

OPENROAD_RUN = $(OPENROAD) -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = $(OPENROAD) -python -exit

.PHONY: kit synth cells floorplan pdn place cts groute route route-repair eco final gds check-floorplan check-floorplan-func check-floorplan-shift check-grid-vdd check-grid-vss picture picture-routed power-sources FORCE

# Content stamps
# A stage reruns when the content of its scripts or settings changes, not on a touch.
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,kit,$(SCRIPTS)/setup_kit.py flow/config.mk))
# Synthesis reads only the top and the file list of design.json, not its bench settings.
$(STAMP_DIR)/design_files.txt: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); print(d["top"]); print("\n".join(d["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMP_DIR)/synth.sha: $(STAMP_DIR)/design_files.txt
$(eval $(call content_stamp,synth,$(STAMP_DIR)/design_files.txt $(RTL_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc_delay.script))
$(eval $(call content_stamp,floorplan,flow/config.mk $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/place_macros.py $(SCRIPTS)/place_pins.py))
$(eval $(call content_stamp,pdn,$(SCRIPTS)/pdn.tcl))
$(eval $(call content_stamp,place,flow/config.mk $(SDC_FILES) $(SCRIPTS)/timing_setup.tcl $(SCRIPTS)/scan_swap.py \
  $(SCRIPTS)/global_place.tcl $(SCRIPTS)/stitch_chains.py $(SCRIPTS)/place.tcl))
$(eval $(call content_stamp,cts,$(SCRIPTS)/cts.tcl $(SCRIPTS)/clock_slew.tcl $(SCRIPTS)/restitch_chains.tcl $(SCRIPTS)/check_tree.tcl $(SCRIPTS)/timing_setup.tcl $(SDC_FILES)))
$(eval $(call content_stamp,groute,$(SCRIPTS)/global_route.tcl $(SCRIPTS)/clock_slew.tcl $(SCRIPTS)/port_registers.tcl $(SCRIPTS)/timing_setup.tcl $(SDC_FILES)))
$(eval $(call content_stamp,route,$(SCRIPTS)/detail_route.tcl))
$(eval $(call content_stamp,route_repair,$(SCRIPTS)/route_repair.tcl))
$(eval $(call content_stamp,eco,$(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_vt.tcl $(SCRIPTS)/vt_cells.tcl \
  $(SCRIPTS)/eco_shift_hold.tcl $(SCRIPTS)/setup_kit.py flow/sdc/arjuno_spe_shift.sdc))
$(eval $(call content_stamp,final,$(SCRIPTS)/finish.tcl))
$(eval $(call content_stamp,gds,$(SCRIPTS)/gds.py))

# kit
kit: $(KIT_DIR)/kit.tcl

$(KIT_DIR)/kit.tcl: $(STAMP_DIR)/kit.sha
	$(PYTHON) $(SCRIPTS)/setup_kit.py --platform $(PLATFORM_DIR) --out $(KIT_DIR)

# synthesis
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(STAMP_DIR)/synth.sha $(KIT_DIR)/kit.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(YOSYS) -c $(SCRIPTS)/synth.tcl -q -l $(FLOW_DIR)/logs/1_synth.log
	@grep -m1 -A0 "cells$$" $(FLOW_DIR)/synth_stat.txt

# Per-unit count from a synthesis that keeps the hierarchy; the flat netlist above is the one we place.
cells: runs/cells_by_unit.csv

runs/cells_by_unit.csv: $(STAMP_DIR)/synth.sha $(KIT_DIR)/kit.tcl $(SCRIPTS)/count_cells.py
	mkdir -p $(FLOW_DIR)/logs
	SYNTH_HIERARCHY=1 $(YOSYS) -c $(SCRIPTS)/synth.tcl -q -l $(FLOW_DIR)/logs/1_synth_units.log
	$(PYTHON) $(SCRIPTS)/count_cells.py $(FLOW_DIR)/synth_units.json > $@
	@cat $@

# floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha $(FLOW_DIR)/synth.v
	mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/2_1_outline.log $(SCRIPTS)/floorplan.tcl
	$(OPENROAD_PYTHON) $(SCRIPTS)/place_macros.py $(FLOW_DIR)/1_1_outline.odb $(FLOW_DIR)/1_2_macros.odb
	$(OPENROAD_PYTHON) $(SCRIPTS)/place_pins.py $(FLOW_DIR)/1_2_macros.odb $@

# power grid
pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha $(FLOW_DIR)/2_floorplan.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/3_pdn.log $(SCRIPTS)/pdn.tcl

power-sources: $(FLOW_DIR)/power_sources.toml

$(FLOW_DIR)/power_sources.toml: $(FLOW_DIR)/3_pdn.odb $(SCRIPTS)/feed_points.py
	$(OPENROAD_PYTHON) $(SCRIPTS)/feed_points.py $< $@

# placement
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR)/4_1_scan.odb: $(STAMP_DIR)/place.sha $(FLOW_DIR)/3_pdn.odb
	$(OPENROAD_PYTHON) $(SCRIPTS)/scan_swap.py $(FLOW_DIR)/3_pdn.odb $@

# Global placement spends much of its time in malloc while it rebuffers. With jemalloc it wrote
# the same database, byte for byte, in three quarters of the time (run gpl-time, jemalloc).
$(FLOW_DIR)/4_2_global.odb: $(FLOW_DIR)/4_1_scan.odb
	test -f $(JEMALLOC) || { echo "missing $(JEMALLOC) (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(JEMALLOC) $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/4_2_global.log $(SCRIPTS)/global_place.tcl

$(FLOW_DIR)/4_3_stitched.odb: $(FLOW_DIR)/4_2_global.odb
	$(OPENROAD_PYTHON) $(SCRIPTS)/stitch_chains.py $< $@

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/4_3_stitched.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/4_4_place.log $(SCRIPTS)/place.tcl
	cp $(FLOW_DIR)/4_place.odb $@

# clock tree
cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha $(FLOW_DIR)/placed.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/5_cts.log $(SCRIPTS)/cts.tcl

# routing
groute: $(FLOW_DIR)/6_1_groute.odb

$(FLOW_DIR)/6_1_groute.odb: $(STAMP_DIR)/groute.sha $(FLOW_DIR)/5_cts.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/6_1_groute.log $(SCRIPTS)/global_route.tcl

route: $(FLOW_DIR)/6_2_route.odb

$(FLOW_DIR)/6_2_route.odb: $(STAMP_DIR)/route.sha $(FLOW_DIR)/6_1_groute.odb
	THREADS=$(THREADS) $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/6_2_route.log $(SCRIPTS)/detail_route.tcl

# the router's last markers at pin access vias
route-repair: $(FLOW_DIR)/6_2_repaired.odb

$(FLOW_DIR)/6_2_repaired.odb: $(STAMP_DIR)/route_repair.sha $(FLOW_DIR)/6_2_route.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/6_2_repair.log $(SCRIPTS)/route_repair.tcl

# ECO round on the routed database
eco: $(FLOW_DIR)/6_3_eco.odb

$(FLOW_DIR)/6_3_eco.odb: $(STAMP_DIR)/eco.sha $(FLOW_DIR)/6_2_repaired.odb
	THREADS=$(THREADS) $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/6_3_eco.log $(SCRIPTS)/eco.tcl

# fill, final database and GDS
final: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.odb: $(STAMP_DIR)/final.sha $(FLOW_DIR)/6_3_eco.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/7_final.log $(SCRIPTS)/finish.tcl

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds.sha $(FLOW_DIR)/final.odb
	$(KLAYOUT_PYTHON) $(SCRIPTS)/gds.py --kit $(KIT_DIR)/kit.json --def $(FLOW_DIR)/final.def \
	  --top arjuno_spe --out $@

# checks and picture
# The two modes are checked in sessions of their own, which run side by side under make -j.
# The two modes and the two supply nets are checked in four sessions side by side.
check-floorplan: check-floorplan-func check-floorplan-shift check-grid-vdd check-grid-vss

check-floorplan-func: $(FLOW_DIR)/placed.odb
	$(OPENROAD_RUN) -log $(FLOW_DIR)/logs/check_floorplan_func.log $(SCRIPTS)/check_floorplan.tcl

check-floorplan-shift: $(FLOW_DIR)/placed.odb
	CHECK_SDC=flow/sdc/arjuno_spe_shift.sdc CHECK_ENDPOINTS=0 \
	  $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/check_floorplan_shift.log $(SCRIPTS)/check_floorplan.tcl

check-grid-vdd check-grid-vss: check-grid-%: $(FLOW_DIR)/placed.odb
	CHECK_NET=$(shell echo $* | tr a-z A-Z) \
	  $(OPENROAD_RUN) -log $(FLOW_DIR)/logs/check_grid_$*.log $(SCRIPTS)/check_grid.tcl

picture: runs/layout_placed.png

runs/layout_placed.png: $(FLOW_DIR)/placed.odb $(SCRIPTS)/picture.py
	$(KLAYOUT_PYTHON) $(SCRIPTS)/picture.py --kit $(KIT_DIR)/kit.json --def $(FLOW_DIR)/placed.def --out $@

picture-routed: runs/layout_routed.png

runs/layout_routed.png: $(FLOW_DIR)/final.odb $(SCRIPTS)/picture.py
	$(KLAYOUT_PYTHON) $(SCRIPTS)/picture.py --kit $(KIT_DIR)/kit.json --def $(FLOW_DIR)/final.def --out $@ --routed
