# ==============================================================================
# handoff.mk : hand-off views of both outlines
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Kept out of flow/config.mk, whose every setting enters the final stage's key
HANDOFF          := $(BUILD)/handoff
HANDOFF_THREADS  := 3
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift

LIB_TYP        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP := $(foreach m,$(MACROS),$(call macro_view,lib/$(m)_typ_1p20V_25C.lib))

# Corner capacitance against the nominal extraction, which serves the typical
# corner: sign-off's scale, which the routed repair uses too
CAP_SCALE_slow := $(ECO_CAP_SCALE_SLOW)
CAP_SCALE_fast := $(ECO_CAP_SCALE_FAST)

HANDOFF_VARIABLES := LIB_SLOW LIB_TYP LIB_FAST MACRO_LIBS_SLOW MACRO_LIBS_TYP MACRO_LIBS_FAST RCX_RULES \
                     CAP_SCALE_slow CAP_SCALE_fast
export LIB_TYP MACRO_LIBS_TYP

.PHONY: handoff handoff-views handoff-pins handoff-clocks handoff-update model-compare pin-tables $(foreach o,$(OUTLINES),handoff-$(o))

# Views of one outline: $(call handoff_views,OUTLINE)
handoff_views = $(addprefix $(HANDOFF)/$(1)/,estuary_ec.gds estuary_ec.lef abstract.checked estuary_ec.v estuary_ec_power.v \
                    $(foreach c,$(HANDOFF_CORNERS),estuary_ec_$(c).spef) \
                    $(foreach m,$(HANDOFF_MODES),$(m).sdc \
                        $(foreach c,$(HANDOFF_CORNERS),estuary_ec_$(m)_$(c).lib $(m)_$(c)_integration.sdc)))

handoff-views: $(foreach o,$(OUTLINES),$(call handoff_views,$(o)))
handoff: handoff-views handoff-pins handoff-clocks
$(foreach o,$(OUTLINES),$(eval handoff-$(o): $(call handoff_views,$(o))))

# A hand-off session of an outline: $(call handoff_openroad,OUTLINE,SCRIPT,LOG,ENVIRONMENT)
define handoff_openroad
	@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/logs
	@if [ -e $@ ] && cmp -s $< $@.done; then echo "$@: inputs unchanged"; else \
	    rm -f $@.done; \
	    echo "OUTLINE=$(1) $(4) $(HANDOFF_OPENROAD) $(2)"; \
	    OUTLINE=$(1) STAGE_DIR=$(BUILD)/$(1) VIEW_DIR=$(HANDOFF)/$(1) NUM_CORES=$(HANDOFF_THREADS) $(4) \
	        $(HANDOFF_OPENROAD) $(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log \
	    && cp $< $@.done; fi
endef

# $(call handoff_copy,SOURCE), for a view that is a copy
define handoff_copy
	@mkdir -p $(dir $@)
	@if [ -e $@ ] && cmp -s $< $@.done; then echo "$@: inputs unchanged"; else \
	    rm -f $@.done; cp $(1) $@.part && mv $@.part $@ && cp $< $@.done && echo "$@: copied from $(1)"; fi
endef

# ------------------------------------------------------------------------------
# Layout, abstract and netlists
# ------------------------------------------------------------------------------

# The flow's GDS holds the filler cells placed before the detailed route, and
# no metal fill
$(HANDOFF)/%/estuary_ec.gds.key: $(BUILD)/%/final.gds.key FORCE
	$(call key,$@,$<,/dev/null,TOP)

$(HANDOFF)/%/estuary_ec.gds: $(HANDOFF)/%/estuary_ec.gds.key $(BUILD)/%/final.gds
	$(call handoff_copy,$(BUILD)/$*/final.gds)

$(HANDOFF)/%/estuary_ec.lef.key: $(BUILD)/%/final.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/handoff_lef.tcl flow/check_abstract.py,TOP)

$(HANDOFF)/%/estuary_ec.lef: $(HANDOFF)/%/estuary_ec.lef.key $(BUILD)/%/final.odb
	$(call handoff_openroad,$*,$(TCL)/handoff_lef.tcl,handoff_lef)

# Every routed shape of the GDS must lie under a pin or an obstruction
$(HANDOFF)/%/abstract.checked: $(HANDOFF)/%/estuary_ec.lef.key $(HANDOFF)/%/estuary_ec.lef $(BUILD)/%/final.gds
	@if [ -e $@ ] && cmp -s $< $@; then echo "$@: inputs unchanged"; else \
	    rm -f $@; \
	    $(PYTHON_EXE) flow/check_abstract.py $(HANDOFF)/$*/estuary_ec.lef $(BUILD)/$*/final.gds $(TOP) 2>&1 \
	        | tee $(BUILD)/$*/logs/handoff_abstract.log \
	    && cp $< $@; fi

$(HANDOFF)/%/estuary_ec.v.key: $(BUILD)/%/final.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/handoff_netlist.tcl,TOP)

$(HANDOFF)/%/estuary_ec.v: $(HANDOFF)/%/estuary_ec.v.key $(BUILD)/%/final.odb
	$(call handoff_openroad,$*,$(TCL)/handoff_netlist.tcl,handoff_netlist)

# Written by the same session
$(HANDOFF)/%/estuary_ec_power.v: $(HANDOFF)/%/estuary_ec.v
	@test -e $@

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------

# The typical corner takes the flow's own nominal extraction
$(HANDOFF)/%/estuary_ec_typical.spef.key: $(BUILD)/%/final.key FORCE
	$(call key,$@,$<,/dev/null,RCX_RULES)

$(HANDOFF)/%/estuary_ec_typical.spef: $(HANDOFF)/%/estuary_ec_typical.spef.key $(BUILD)/%/final.odb
	$(call handoff_copy,$(BUILD)/$*/final.spef)

$(HANDOFF)/%/estuary_ec_slow.spef.key: $(BUILD)/%/final.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/handoff_extract.tcl,RCX_RULES CAP_SCALE_slow)

$(HANDOFF)/%/estuary_ec_fast.spef.key: $(BUILD)/%/final.key FORCE
	$(call key,$@,$<,$(LIBRARY) $(TCL)/handoff_extract.tcl,RCX_RULES CAP_SCALE_fast)

$(HANDOFF)/%/estuary_ec_slow.spef: $(HANDOFF)/%/estuary_ec_slow.spef.key $(BUILD)/%/final.odb
	$(call handoff_openroad,$*,$(TCL)/handoff_extract.tcl,handoff_extract_slow,CORNER=slow CAP_SCALE=$(CAP_SCALE_slow))

$(HANDOFF)/%/estuary_ec_fast.spef: $(HANDOFF)/%/estuary_ec_fast.spef.key $(BUILD)/%/final.odb
	$(call handoff_openroad,$*,$(TCL)/handoff_extract.tcl,handoff_extract_fast,CORNER=fast CAP_SCALE=$(CAP_SCALE_fast))

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

$(HANDOFF)/%.sdc.key: FORCE
	$(call key,$@,,constraints/$(notdir $*).sdc,TOP)

$(HANDOFF)/%.sdc: $(HANDOFF)/%.sdc.key
	$(call handoff_copy,constraints/$(notdir $*).sdc)

# The models' SDC: write_timing_model adds the clock port's driver to every
# arc, so set_driving_cell is left out
$(HANDOFF)/%.model.sdc: $(HANDOFF)/%.sdc
	@grep -q '^set_driving_cell' $< || { echo "HANDOFF FAIL: $< sets no driving cell to leave out"; exit 1; }
	sed '/^set_driving_cell/d' $< > $@

# ------------------------------------------------------------------------------
# Timing models by mode and corner
# ------------------------------------------------------------------------------

# $(call model_rule,MODE,CORNER)
define model_rule
$$(HANDOFF)/%/estuary_ec_$(1)_$(2).lib.key: $$(HANDOFF)/%/estuary_ec_$(2).spef.key $$(HANDOFF)/%/$(1).sdc.key FORCE
	$$(call key,$$@,$$(HANDOFF)/$$*/estuary_ec_$(2).spef.key $$(HANDOFF)/$$*/$(1).sdc.key,$$(LIBRARY) $$(TCL)/handoff_timing.tcl,$$(HANDOFF_VARIABLES))

$$(HANDOFF)/%/estuary_ec_$(1)_$(2).lib: $$(HANDOFF)/%/estuary_ec_$(1)_$(2).lib.key $$(HANDOFF)/%/estuary_ec_$(2).spef \
                                        $$(HANDOFF)/%/$(1).model.sdc $$(BUILD)/%/final.odb
	$$(call handoff_openroad,$$*,$$(TCL)/handoff_timing.tcl,handoff_$(1)_$(2),MODE=$(1) CORNER=$(2) \
	    FLOW_SDC=$$(HANDOFF)/$$*/$(1).model.sdc)

# Written by the same session
$$(HANDOFF)/%/$(1)_$(2)_integration.sdc: $$(HANDOFF)/%/estuary_ec_$(1)_$(2).lib
	@test -e $$@
endef
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call model_rule,$(m),$(c)))))

# ------------------------------------------------------------------------------
# Checks of the views
# ------------------------------------------------------------------------------

# Pin proof on the abstracts, each against the other and its own database
handoff-pins: $(foreach o,$(OUTLINES),$(HANDOFF)/$(o)/estuary_ec.lef)
	FULL_DB=$(BUILD)/ec_full/final.odb CUT_DB=$(BUILD)/ec_cut/final.odb \
	FULL_LEF=$(HANDOFF)/ec_full/estuary_ec.lef CUT_LEF=$(HANDOFF)/ec_cut/estuary_ec.lef \
	    $(HANDOFF_OPENROAD) $(TCL)/check_pins.tcl 2>&1 | tee $(HANDOFF)/check_pins.log

# Insertion delay, skew and macro advance by corner, from the clk pin as the
# models see it
HANDOFF_CLOCK_REPORTS := $(foreach o,$(OUTLINES),$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(o)/clocks_func_$(c).rpt))
handoff-clocks: $(HANDOFF_CLOCK_REPORTS)

define clock_rule
$$(HANDOFF)/%/clocks_func_$(1).rpt.key: $$(HANDOFF)/%/estuary_ec_$(1).spef.key $$(HANDOFF)/%/func.sdc.key FORCE
	$$(call key,$$@,$$(HANDOFF)/$$*/estuary_ec_$(1).spef.key $$(HANDOFF)/$$*/func.sdc.key,$$(TCL)/check_clocks.tcl,$$(HANDOFF_VARIABLES))

$$(HANDOFF)/%/clocks_func_$(1).rpt: $$(HANDOFF)/%/clocks_func_$(1).rpt.key $$(HANDOFF)/%/estuary_ec_$(1).spef \
                                   $$(HANDOFF)/%/func.model.sdc $$(BUILD)/%/final.odb
	@if [ -e $$@ ] && cmp -s $$< $$@.done; then echo "$$@: inputs unchanged"; else \
	    rm -f $$@.done; \
	    DATABASE=$$(BUILD)/$$*/final.odb SPEF=$$(HANDOFF)/$$*/estuary_ec_$(1).spef SDC=$$(HANDOFF)/$$*/func.model.sdc \
	    CORNER=$(1) MODE=func REPORT=$$@ $$(HANDOFF_OPENROAD) $$(TCL)/check_clocks.tcl \
	        > $$(BUILD)/$$*/logs/handoff_clocks_$(1).log 2>&1 \
	        || { tail -3 $$(BUILD)/$$*/logs/handoff_clocks_$(1).log; exit 1; }; \
	    tail -1 $$(BUILD)/$$*/logs/handoff_clocks_$(1).log; \
	    cp $$< $$@.done; fi
endef
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call clock_rule,$(c))))

# Port slack of each routed block against its model in func mode, a report
model-compare: handoff-views
	@rm -f $(HANDOFF)/model_compare.txt
	@for outline in $(OUTLINES); do for corner in $(HANDOFF_CORNERS); do for part in flat model; do \
	    log=$(HANDOFF)/$$outline/model_compare_$${corner}_$$part.log; \
	    DATABASE=$(BUILD)/$$outline/final.odb VIEW_DIR=$(HANDOFF)/$$outline MODE=func CORNER=$$corner PART=$$part \
	        $(HANDOFF_OPENROAD) tools/model_compare.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	    grep -E '^(flat|model) ' $$log | sed "s/^/$$outline $$corner /" | tee -a $(HANDOFF)/model_compare.txt; \
	done; done; done

# ------------------------------------------------------------------------------
# Pin tables of the integration notes
# ------------------------------------------------------------------------------

pin-tables: $(foreach o,$(OUTLINES),$(HANDOFF)/$(o)/estuary_ec.lef)
	$(PYTHON) tools/pin_table.py $(HANDOFF)/ec_full/estuary_ec.lef $(HANDOFF)/ec_cut/estuary_ec.lef \
	    doc/integration_pins.inc 3

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The abstracts and models kept in handoff/, which sign-off compares with
# the views built here ([[rebuilt]])
COMMITTED_VIEWS := estuary_ec.lef $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),estuary_ec_$(m)_$(c).lib))

handoff-update: handoff
	$(foreach o,$(OUTLINES),mkdir -p handoff/$(o) && cp $(addprefix $(HANDOFF)/$(o)/,$(COMMITTED_VIEWS)) handoff/$(o)/ &&) true
