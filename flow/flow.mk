# ==============================================================================
# flow.mk : make rules from synthesis to the routed layout
# ==============================================================================

include flow/config.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_VARIABLES := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *[:?]*=.*/\1/p' flow/config.mk)
export $(FLOW_VARIABLES) FLOW_HOME PDK_ROOT

# Settings that only checks and later stages read leave placement alone
LATE_VARIABLES  := $(filter UTILIZATION_% SCAN_END_% CTS_% GRT_% HOLD_% SETUP_% MACRO_CLOCK_% ANTENNA_% DRT_% ECO_% \
                             FILL_% GDS_% RCX_%,$(FLOW_VARIABLES))
PLACE_VARIABLES := $(filter-out $(LATE_VARIABLES),$(FLOW_VARIABLES))

# Each later stage leaves out the settings of the stages after it
CTS_VARIABLES    := $(filter-out GRT_% ANTENNA_% DRT_% ECO_% FILL_% GDS_% RCX_%,$(FLOW_VARIABLES)) \
                    $(filter ECO_CLOCK_%,$(FLOW_VARIABLES))
ROUTE_VARIABLES  := $(filter-out GRT_REPAIR_% DRT_% ECO_% FILL_% GDS_% RCX_%,$(FLOW_VARIABLES))
REPAIR_VARIABLES := $(filter-out DRT_% ECO_% FILL_% GDS_% RCX_%,$(FLOW_VARIABLES))
DETAIL_VARIABLES := $(filter-out ECO_% GDS_% RCX_%,$(FLOW_VARIABLES))
ECO_VARIABLES    := $(filter-out GDS_% RCX_%,$(FLOW_VARIABLES))

TOP       := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
OUTLINES  := ec_full ec_cut
TCL       := flow/tcl
LIBRARY   := $(TCL)/setup.tcl
SYNTH     := $(BUILD)/synth
NETLIST   := $(SYNTH)/$(TOP).v
export NETLIST TOP

.PHONY: synth synth-units floorplan place place-cut check-pins grt grt-cut image ir cts route route-cut eco eco-cut gds gds-cut \
        final clean-flow tcl FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# Keys survive an interrupted run: a key made afresh would look newer than
# its stage and rebuild it with no change of content
.PRECIOUS: %.key

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A key holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content, never of date.
# Each make writes its own temporary, since two may share the synthesis key.
# $(call key,KEY,UPSTREAM KEY,FILES[,VARIABLES])
define key
	@mkdir -p $(dir $(1))
	@{ cat $(2) /dev/null; sha256sum $(3); echo '$(foreach v,$(or $(4),$(FLOW_VARIABLES)),$(v)=$($(v)))'; } \
	    | sha256sum > $(1).new.$$$$; \
	    if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# A stage runs unless its output exists and was made from the key that is
# its first prerequisite: make alone would also rerun it when only a date moved.
# $(call openroad,OUTLINE,SCRIPT,LOG)
define openroad
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@if [ -e $@ ] && cmp -s $< $@.done; then echo "$@: inputs unchanged"; else \
	    rm -f $@.done; \
	    echo "OUTLINE=$(1) $(OPENROAD) $(2)"; \
	    OUTLINE=$(1) STAGE_DIR=$(BUILD)/$(1) $(OPENROAD) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log \
	    && cp $< $@.done; fi
endef

# $(call report,OUTLINE,SCRIPT,LOG), for reports made by date
define report
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	OUTLINE=$(1) STAGE_DIR=$(BUILD)/$(1) $(OPENROAD) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

SYNTH_VARIABLES := DESIGN_JSON SYNTH_BOOTH LIB_SLOW MACROS MACRO_LIBS_SLOW CLOCK_PERIOD ABC_SCRIPT ABC_MARGIN ABC_DRIVER_CELL \
                   ABC_LOAD_IN_FF LATCH_MAP_FILE SYNTH_DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
                   UNIT_MODULES SYNCHRONIZER_MODULES

$(SYNTH)/synth.key: FORCE
	$(call key,$@,,$(DESIGN_JSON) $(RTL_FILES) $(TCL)/synth.tcl $(ABC_SCRIPT),$(SYNTH_VARIABLES))

$(NETLIST): $(SYNTH)/synth.key
	@mkdir -p $(SYNTH)
	@if [ -e $@ ] && cmp -s $< $@.done; then echo "$@: inputs unchanged"; else \
	    rm -f $@.done; \
	    SYNTH_DIR=$(SYNTH) SYNTH_UNITS=0 $(YOSYS) -l $(SYNTH)/synth.log -c $(TCL)/synth.tcl \
	    && cp $< $@.done; fi
	@cat $(SYNTH)/logic_cells.txt

synth-units: $(SYNTH)/units/units.txt

$(SYNTH)/units/units.txt: $(SYNTH)/synth.key
	@mkdir -p $(SYNTH)/units
	SYNTH_DIR=$(SYNTH)/units SYNTH_UNITS=1 $(YOSYS) -l $(SYNTH)/units/synth.log -c $(TCL)/synth.tcl
	@cat $@

# ------------------------------------------------------------------------------
# Floorplan, pins, scan and power grid, for each outline
# ------------------------------------------------------------------------------

$(BUILD)/%/1_floorplan.key: $(SYNTH)/synth.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/floorplan.tcl $(TCL)/outline.tcl $(TCL)/fences.tcl,$(PLACE_VARIABLES))

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.key $(NETLIST)
	$(call openroad,$*,$(TCL)/floorplan.tcl,1_floorplan)

$(BUILD)/%/2_macros.key: $(BUILD)/%/1_floorplan.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/macros.tcl $(TCL)/outline.tcl $(TCL)/fences.tcl,$(PLACE_VARIABLES))

$(BUILD)/%/2_macros.odb: $(BUILD)/%/2_macros.key $(BUILD)/%/1_floorplan.odb
	$(call openroad,$*,$(TCL)/macros.tcl,2_macros)

$(BUILD)/%/3_pins.key: $(BUILD)/%/2_macros.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/pins.tcl $(TCL)/outline.tcl $(TCL)/fences.tcl,$(PLACE_VARIABLES))

$(BUILD)/%/3_pins.odb: $(BUILD)/%/3_pins.key $(BUILD)/%/2_macros.odb
	$(call openroad,$*,$(TCL)/pins.tcl,3_pins)

$(BUILD)/%/4_scan.key: $(BUILD)/%/3_pins.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/scan_replace.tcl,$(PLACE_VARIABLES))

$(BUILD)/%/4_scan.odb: $(BUILD)/%/4_scan.key $(BUILD)/%/3_pins.odb
	$(call openroad,$*,$(TCL)/scan_replace.tcl,4_scan)

$(BUILD)/%/5_pdn.key: $(BUILD)/%/4_scan.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/pdn.tcl,$(PLACE_VARIABLES))

$(BUILD)/%/5_pdn.odb: $(BUILD)/%/5_pdn.key $(BUILD)/%/4_scan.odb
	$(call openroad,$*,$(TCL)/pdn.tcl,5_pdn)

floorplan: $(foreach o,$(OUTLINES),$(BUILD)/$(o)/5_pdn.odb)

# ------------------------------------------------------------------------------
# Placement and its checks
# ------------------------------------------------------------------------------

$(BUILD)/%/6_place.key: $(BUILD)/%/5_pdn.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/place.tcl $(TCL)/outline.tcl $(TCL)/fences.tcl $(TCL)/scan_stitch.tcl $(TCL)/route_common.tcl $(FLOW_SDC) constraints/func.sdc,$(PLACE_VARIABLES) $(filter GRT_ADJUST_% MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(FLOW_VARIABLES)))

$(BUILD)/%/6_place.odb: $(BUILD)/%/6_place.key $(BUILD)/%/5_pdn.odb
	$(call openroad,$*,$(TCL)/place.tcl,6_place)

$(BUILD)/%/6_place.flow.key: $(BUILD)/%/6_place.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/check_flow.tcl)

$(BUILD)/%/6_place.flow.ok: $(BUILD)/%/6_place.flow.key $(BUILD)/%/6_place.odb
	$(call openroad,$*,$(TCL)/check_flow.tcl,check_flow)
	@touch $@

$(BUILD)/%/6_place.plan.key: $(BUILD)/%/6_place.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/check_plan.tcl $(TCL)/outline.tcl $(TCL)/fences.tcl)

$(BUILD)/%/6_place.plan.ok: $(BUILD)/%/6_place.plan.key $(BUILD)/%/6_place.odb
	$(call openroad,$*,$(TCL)/check_plan.tcl,check_plan)
	@touch $@

place: $(BUILD)/ec_full/6_place.flow.ok $(BUILD)/ec_full/6_place.plan.ok
place-cut: $(BUILD)/ec_cut/6_place.flow.ok $(BUILD)/ec_cut/6_place.plan.ok

check-pins: $(foreach o,$(OUTLINES),$(BUILD)/$(o)/3_pins.odb)
	@mkdir -p $(BUILD)/pins
	FULL_DB=$(BUILD)/ec_full/3_pins.odb CUT_DB=$(BUILD)/ec_cut/3_pins.odb \
	    $(OPENROAD) $(TCL)/check_pins.tcl 2>&1 | tee $(BUILD)/pins/check_pins.log

# ------------------------------------------------------------------------------
# Global route, picture and clock tree
# ------------------------------------------------------------------------------

$(BUILD)/%/7_grt.key: $(BUILD)/%/6_place.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/global_route.tcl $(TCL)/route_common.tcl)

$(BUILD)/%/7_grt.odb: $(BUILD)/%/7_grt.key $(BUILD)/%/6_place.odb
	$(call openroad,$*,$(TCL)/global_route.tcl,7_grt)

grt: $(BUILD)/ec_full/7_grt.odb
grt-cut: $(BUILD)/ec_cut/7_grt.odb

$(BUILD)/%/layout.png: $(BUILD)/%/6_place.odb $(TCL)/image.tcl flow/image.py flow/picture.py
	$(call report,$*,$(TCL)/image.tcl,image)
	$(PYTHON_EXE) flow/image.py $(BUILD)/$*/layout_boxes.txt $@

image: $(BUILD)/ec_full/layout.png

$(BUILD)/%/reports/ir_drop.rpt: $(BUILD)/%/6_place.odb $(TCL)/ir_drop.tcl
	$(call report,$*,$(TCL)/ir_drop.tcl,ir_drop)

ir: $(BUILD)/ec_full/reports/ir_drop.rpt

$(BUILD)/%/8_cts.key: $(BUILD)/%/6_place.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/outline.tcl $(TCL)/fences.tcl $(TCL)/cts.tcl $(TCL)/post_cts.tcl $(TCL)/clock_balance.tcl $(FLOW_SDC) constraints/func.sdc,$(CTS_VARIABLES))

$(BUILD)/%/8_cts.odb: $(BUILD)/%/8_cts.key $(BUILD)/%/6_place.odb
	$(call openroad,$*,$(TCL)/cts.tcl,8_cts)

cts: $(BUILD)/ec_full/8_cts.odb

# ------------------------------------------------------------------------------
# Routing, fill and the final views
# ------------------------------------------------------------------------------

$(BUILD)/%/9_grt.key: $(BUILD)/%/8_cts.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/outline.tcl $(TCL)/fences.tcl $(TCL)/route_common.tcl $(TCL)/repair_route.tcl $(TCL)/route_repair.tcl $(FLOW_SDC) constraints/func.sdc,$(ROUTE_VARIABLES))

$(BUILD)/%/9_grt.odb: $(BUILD)/%/9_grt.key $(BUILD)/%/8_cts.odb
	$(call openroad,$*,$(TCL)/route_repair.tcl,9_grt)

$(BUILD)/%/9_repair.key: $(BUILD)/%/9_grt.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/global_repair.tcl $(TCL)/route_common.tcl $(TCL)/repair_route.tcl $(FLOW_SDC) constraints/func.sdc,$(REPAIR_VARIABLES))

$(BUILD)/%/9_repair.odb: $(BUILD)/%/9_repair.key $(BUILD)/%/9_grt.odb
	$(call openroad,$*,$(TCL)/global_repair.tcl,9_repair)

$(BUILD)/%/10_drt.key: $(BUILD)/%/9_repair.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/detail_route.tcl $(TCL)/route_common.tcl $(TCL)/detail_common.tcl,$(DETAIL_VARIABLES))

$(BUILD)/%/10_drt.odb: $(BUILD)/%/10_drt.key $(BUILD)/%/9_repair.odb
	$(call openroad,$*,$(TCL)/detail_route.tcl,10_drt)

# Parasitics of a routed stage, in a session of its own
$(BUILD)/%/10_drt.spef.key: $(BUILD)/%/10_drt.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/extract.tcl,RCX_RULES)

$(BUILD)/%/10_drt.spef: export EXTRACT_STAGE := 10_drt
$(BUILD)/%/10_drt.spef: $(BUILD)/%/10_drt.spef.key $(BUILD)/%/10_drt.odb
	$(call openroad,$*,$(TCL)/extract.tcl,10_extract)

$(BUILD)/%/11_eco.spef.key: $(BUILD)/%/11_eco.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/extract.tcl,RCX_RULES)

$(BUILD)/%/11_eco.spef: export EXTRACT_STAGE := 11_eco
$(BUILD)/%/11_eco.spef: $(BUILD)/%/11_eco.spef.key $(BUILD)/%/11_eco.odb
	$(call openroad,$*,$(TCL)/extract.tcl,11_extract)

# Two rounds of repair on the routed layout, each on the extraction of the
# layout before it: the first round times the nets that it changes without
# their new wires, and the second sees them as routed
ECO_FILES := $(LIBRARY) $(TCL)/eco.tcl $(TCL)/clock_balance.tcl $(TCL)/route_common.tcl $(TCL)/detail_common.tcl \
             $(FLOW_SDC) constraints/func.sdc

$(BUILD)/%/11_eco.key: $(BUILD)/%/10_drt.spef.key FORCE
	$(call key,$@,$<,$(ECO_FILES),$(ECO_VARIABLES))

$(BUILD)/%/11_eco.odb: export ECO_IN := 10_drt
$(BUILD)/%/11_eco.odb: export ECO_OUT := 11_eco
$(BUILD)/%/11_eco.odb: $(BUILD)/%/11_eco.key $(BUILD)/%/10_drt.spef
	$(call openroad,$*,$(TCL)/eco.tcl,11_eco)

$(BUILD)/%/12_eco.key: $(BUILD)/%/11_eco.spef.key FORCE
	$(call key,$@,$<,$(ECO_FILES),$(ECO_VARIABLES))

$(BUILD)/%/12_eco.odb: export ECO_IN := 11_eco
$(BUILD)/%/12_eco.odb: export ECO_OUT := 12_eco
$(BUILD)/%/12_eco.odb: $(BUILD)/%/12_eco.key $(BUILD)/%/11_eco.spef
	$(call openroad,$*,$(TCL)/eco.tcl,12_eco)

$(BUILD)/%/final.key: $(BUILD)/%/12_eco.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/final.tcl)

$(BUILD)/%/final.odb: $(BUILD)/%/final.key $(BUILD)/%/12_eco.odb
	$(call openroad,$*,$(TCL)/final.tcl,final)

$(BUILD)/%/final.gds.key: $(BUILD)/%/final.key FORCE
	$(call key,$@,$<,flow/gds.py)

$(BUILD)/%/final.gds: $(BUILD)/%/final.gds.key $(BUILD)/%/final.odb
	@if [ -e $@ ] && cmp -s $< $@.done; then echo "$@: inputs unchanged"; else \
	    rm -f $@.done; \
	    $(PYTHON_EXE) flow/gds.py $(BUILD)/$*/final.def $@.part $(TOP) 2>&1 | tee $(BUILD)/$*/logs/gds.log \
	    && mv $@.part $@ && cp $< $@.done; fi

# Routed timing, one mode and one corner a session
TIMING_REPORTS = $(foreach m,func shift,$(foreach c,slow fast,$(BUILD)/$(1)/reports/timing_$(m)_$(c).rpt))

$(BUILD)/%/timing.key: $(BUILD)/%/final.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/final_timing.tcl constraints/func.sdc constraints/shift.sdc)

$(BUILD)/%/timing.done: $(BUILD)/%/timing.key $(BUILD)/%/final.odb
	@if [ -e $@ ] && cmp -s $< $@; then echo "$@: inputs unchanged"; else \
	    rm -f $@; \
	    for mode in func shift; do for corner in slow fast; do \
	        OUTLINE=$* STAGE_DIR=$(BUILD)/$* MODE=$$mode CORNER=$$corner $(OPENROAD) $(TCL)/final_timing.tcl \
	            2>&1 | tee $(BUILD)/$*/logs/timing_$${mode}_$${corner}.log; \
	    done; done; \
	    cp $< $@; fi

$(BUILD)/%/routed.png: $(BUILD)/%/final.gds flow/routed_image.py flow/picture.py
	$(PYTHON_EXE) flow/routed_image.py $< $@ $(TOP)

route: $(BUILD)/ec_full/10_drt.odb
route-cut: $(BUILD)/ec_cut/10_drt.odb
eco: $(BUILD)/ec_full/12_eco.odb
eco-cut: $(BUILD)/ec_cut/12_eco.odb
gds: $(BUILD)/ec_full/final.gds
gds-cut: $(BUILD)/ec_cut/final.gds
final: $(foreach o,$(OUTLINES),$(BUILD)/$(o)/final.gds $(BUILD)/$(o)/timing.done $(BUILD)/$(o)/routed.png)

clean-flow:
	rm -rf $(SYNTH) $(foreach o,$(OUTLINES),$(BUILD)/$(o))

# A script of one's own in an outline's environment: make tcl SCRIPT=FILE
OUTLINE ?= ec_full
tcl:
	OUTLINE=$(OUTLINE) STAGE_DIR=$(BUILD)/$(OUTLINE) $(OPENROAD) $(SCRIPT)
