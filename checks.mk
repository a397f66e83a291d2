# ==============================================================================
# checks.mk : the project's own checks and their bad inputs
# ==============================================================================

# Settings come from flow/config.mk through the Makefile that includes this
# file, and reach the scripts as exported variables.

CHECKS         := $(BUILD)/checks
CHECK_TOOLS    := tools/checks
CHECK_CASES    := tests/cases/checks
CHECK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
EXPECT_FAIL    := $(CHECK_TOOLS)/expect_fail.sh
export CHECK_OPENROAD

# Newest database of an outline, placed or later
CHECK_STAGES    := final 8_cts 7_grt 6_place
newest_database = $(or $(firstword $(shell ls -t $(foreach s,$(CHECK_STAGES),$(BUILD)/$(1)/$(s).odb) 2>/dev/null)),$(BUILD)/$(1)/6_place.odb)

FULL_DB  ?= $(call newest_database,ec_full)
CUT_DB   ?= $(call newest_database,ec_cut)

# A database with a clock tree
CLOCK_DB ?= $(or $(firstword $(shell ls -t $(BUILD)/ec_full/final.odb $(BUILD)/ec_full/8_cts.odb 2>/dev/null)),$(BUILD)/ec_full/8_cts.odb)

.PHONY: checks checks-bad scan-sim scan-sim-bad xcheck xcheck-bad gating gating-bad clearing-bad monitor-repeat-bad ring-timing-bad loop-edge loop-edge-bad \
        period-cases period-cases-bad \
        fill-proof step-proof \
        fill-proof-bad step-proof-bad utilization utilization-bad pins pins-bad lef-pins-bad abstract-bad clock-report \
        clock-report-bad targets targets-bad signoff-verdict-bad

checks: scan-sim xcheck gating loop-edge period-cases fill-proof step-proof utilization pins clock-report targets
checks-bad: scan-sim-bad xcheck-bad gating-bad clearing-bad monitor-repeat-bad ring-timing-bad loop-edge-bad period-cases-bad fill-proof-bad step-proof-bad utilization-bad pins-bad \
            lef-pins-bad abstract-bad \
            clock-report-bad targets-bad signoff-verdict-bad

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# The chain report lies beside the database that the placement stage wrote
scan_database = $(if $(filter ec_full,$(1)),$(FULL_DB),$(CUT_DB))
scan_report   = $(BUILD)/$(1)/reports/scan_chains.txt

scan-sim: scan-sim-ec_full scan-sim-ec_cut

scan-sim-%:
	@mkdir -p $(CHECKS)/scan/$*
	DATABASE=$(call scan_database,$*) NETLIST=$(CHECKS)/scan/$*/estuary_ec.v \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/write_netlist.tcl > $(CHECKS)/scan/$*/netlist.log 2>&1 \
	    || { tail -3 $(CHECKS)/scan/$*/netlist.log; echo "FAIL scan-sim: no netlist of $(call scan_database,$*)"; exit 1; }
	$(CHECK_TOOLS)/scan_sim.sh $(CHECKS)/scan/$*/estuary_ec.v $(call scan_report,$*) $(CHECKS)/scan/$*

# Chain 3 skips its 100th flip-flop, so it is one shorter than the report says
scan-sim-bad:
	@mkdir -p $(CHECKS)/scan/broken
	DATABASE=$(FULL_DB) CHAINS=$(call scan_report,ec_full) CHAIN=3 POSITION=100 \
	    NETLIST=$(CHECKS)/scan/broken/estuary_ec.v \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/break_chain.tcl > $(CHECKS)/scan/broken/netlist.log 2>&1 \
	    || { tail -3 $(CHECKS)/scan/broken/netlist.log; echo "FAIL scan-sim-bad: no broken netlist"; exit 1; }
	$(EXPECT_FAIL) scan-sim-bad "^chain 3 .* wrong *[1-9]" \
	    $(CHECKS)/scan/broken/check.log \
	    $(CHECK_TOOLS)/scan_sim.sh $(CHECKS)/scan/broken/estuary_ec.v $(call scan_report,ec_full) $(CHECKS)/scan/broken

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

xcheck:
	$(CHECK_TOOLS)/xcheck.sh . $(CHECKS)/xcheck

# A copy of the RTL whose initialization counter has no reset
xcheck-bad:
	rm -rf $(CHECKS)/xcheck_bad
	mkdir -p $(CHECKS)/xcheck_bad/source
	cp design.json $(CHECKS)/xcheck_bad/source/
	cp -r rtl $(CHECKS)/xcheck_bad/source/
	patch -d $(CHECKS)/xcheck_bad/source -p1 --forward --quiet < $(CHECK_CASES)/xcheck_init_count_unreset.patch
	$(EXPECT_FAIL) xcheck-bad "ref_ready = x" $(CHECKS)/xcheck_bad/check.log \
	    $(CHECK_TOOLS)/xcheck.sh $(CHECKS)/xcheck_bad/source $(CHECKS)/xcheck_bad/work

# ------------------------------------------------------------------------------
# Operand loads, queue entries and step clock, bound into every testbench run
# ------------------------------------------------------------------------------

gating:
	$(CHECK_TOOLS)/gating.sh . $(CHECKS)/gating

# A copy of the RTL with one patch of tests/cases/checks, run as make gating:
# target, patch, expected message, and the cases to run if not design.json's
define bad_copy
	rm -rf $(CHECKS)/$(1)/$(2)
	mkdir -p $(CHECKS)/$(1)/$(2)/source
	cp design.json $(CHECKS)/$(1)/$(2)/source/
	cp -r rtl $(CHECKS)/$(1)/$(2)/source/
	patch -d $(CHECKS)/$(1)/$(2)/source -p1 --forward --quiet < $(CHECK_CASES)/$(2).patch
	$(EXPECT_FAIL) $(1) "$(3)" $(CHECKS)/$(1)/$(2)/check.log \
	    env RUNS=$(4) $(CHECK_TOOLS)/gating.sh $(CHECKS)/$(1)/$(2)/source $(CHECKS)/$(1)/$(2)/work
endef

# Every failed run of a bad copy still ends with BENCH PASS: target, patch
define bench_passes
	awk '/^FAIL +[a-z_]+: status/ { runs++; if ($$0 !~ /: status 0, BENCH PASS,/) bad++ } \
	    END { exit !(runs > 0 && bad == 0) }' $(CHECKS)/$(1)/$(2)/check.log \
	    || { echo "FAIL $(1): the testbench alone fails on $(2), or no run failed"; exit 1; }
endef

# Each surviving power-only mutant written in, and a late estimate write
gating-bad:
	$(call bad_copy,gating-bad,gating_operand_b_always,lane 0 operand B loaded in idle cycle)
	$(call bad_copy,gating-bad,gating_step_lane0_active,ec_step clocked in idle cycle)
	$(call bad_copy,gating-bad,gating_queue_entry7_always,lane 0 queue entry 7 loaded in idle cycle)
	$(call bad_copy,gating-bad,gating_estimate_write_late,u_echo estimate word .* written in cycle)

# ------------------------------------------------------------------------------
# Clearing writes after reset, bound into every testbench run
# ------------------------------------------------------------------------------

# The two survivors of the clearing, which the testbench does not see. The
# RTL's assertion that ring_clearing follows the initialization count stops
# the first copy before any verdict, so both are built without the RTL's
# assertions.
clearing-bad: export RTL_ASSERTIONS = off
clearing-bad:
	$(call bad_copy,clearing-bad,clearing_ring_unreset,u_ring word 0 not cleared in cycle 2 after reset release)
	$(call bench_passes,clearing-bad,clearing_ring_unreset)
	$(call bad_copy,clearing-bad,clearing_error_bit9,u_err clearing write to word 0 while the reset is held. data not zero)
	$(call bench_passes,clearing-bad,clearing_error_bit9)

# ------------------------------------------------------------------------------
# Loop time of a block that ends in the earliest cycle allowed
# ------------------------------------------------------------------------------

loop-edge:
	RUNS=loop_edge $(CHECK_TOOLS)/gating.sh . $(CHECKS)/loop_edge

# A copy of ec_seq that measures the loop from the time of its block's parity
loop-edge-bad:
	$(call bad_copy,loop-edge-bad,loop_parity_time,loop_edge: BENCH FAIL monitor word 199,loop_edge)

# ------------------------------------------------------------------------------
# Owed period starts, loop time at its limits and reset at the ports
# ------------------------------------------------------------------------------

comma        := ,
PERIOD_CASES := owed_start,owed_stream,loop_wrap,loop_fast,loop_burst,owed_limit,reset_edges
OWED_RUNS    := owed_start,owed_stream
LOOP_RUNS    := loop_wrap,loop_fast,loop_burst
RESET_RUNS   := reset_edges

period-cases:
	RUNS=$(PERIOD_CASES) $(CHECK_TOOLS)/gating.sh . $(CHECKS)/period_cases

# A further failure that a bad copy must show: target, patch, message
define bad_line
	grep -q -- "$(3)" $(CHECKS)/$(1)/$(2)/check.log \
	    || { echo "FAIL $(1): $(2) did not give '$(3)'"; exit 1; }
endef

# Copies of the RTL with one sequencer or reset change taken back, and one
# whose ref_ready leaves out the synchronized reset
period-cases-bad:
	$(call bad_copy,period-cases-bad,seq_one_owed_start,owed_start: BENCH FAIL monitor word 269$(comma) expected 40040003,$(OWED_RUNS))
	$(call bad_line,period-cases-bad,seq_one_owed_start,owed_stream: BENCH FAIL monitor word count at the end)
	$(call bad_copy,period-cases-bad,seq_loop_parity_copy,loop_wrap: BENCH FAIL monitor word 88$(comma) expected c00d07ff$(comma) got c00d06af,$(LOOP_RUNS))
	$(call bad_line,period-cases-bad,seq_loop_parity_copy,loop_fast: BENCH FAIL monitor word 220$(comma) expected c00d0435$(comma) got c00d022b)
	$(call bad_line,period-cases-bad,seq_loop_parity_copy,loop_burst: BENCH FAIL monitor word 88$(comma) expected c00d05e7$(comma) got c00d01e7)
	$(call bad_copy,period-cases-bad,reset_assert_asynchronous,reset_edges: BENCH FAIL out_valid changed between clock edges,$(RESET_RUNS))
	$(call bad_line,period-cases-bad,reset_assert_asynchronous,reset_edges: BENCH FAIL out word changed in a cycle with out_valid high)
	$(call bad_copy,period-cases-bad,reset_ready_unmasked,reset_edges: RESET FAIL ref_ready high at a rising edge while the synchronized reset is low,$(RESET_RUNS))

# ------------------------------------------------------------------------------
# Underrun flag and ALIGN against the ring reads, checks of the testbench
# ------------------------------------------------------------------------------

ring-timing-bad:
	$(call bad_copy,ring-timing-bad,ring_underrun_late,reset: BENCH FAIL monitor word)
	$(call bad_copy,ring-timing-bad,ring_align_early,packets: BENCH FAIL out word)
	$(call bad_copy,ring-timing-bad,ring_align_late,packets: BENCH FAIL out word)

# ------------------------------------------------------------------------------
# Monitor word delivered twice, a check of the testbench itself
# ------------------------------------------------------------------------------

# A copy of the RTL whose mon_valid loads only while a word waits
monitor-repeat-bad:
	rm -rf $(CHECKS)/monitor_repeat
	mkdir -p $(CHECKS)/monitor_repeat/source
	cp design.json $(CHECKS)/monitor_repeat/source/
	cp -r rtl $(CHECKS)/monitor_repeat/source/
	patch -d $(CHECKS)/monitor_repeat/source -p1 --forward --quiet < $(CHECK_CASES)/monitor_valid_held.patch
	$(EXPECT_FAIL) monitor-repeat-bad "stalls: BENCH FAIL monitor word .* repeats word" \
	    $(CHECKS)/monitor_repeat/check.log \
	    $(CHECK_TOOLS)/gating.sh $(CHECKS)/monitor_repeat/source $(CHECKS)/monitor_repeat/work
	grep -q "mon_reset: BENCH FAIL monitor word .* repeats word" $(CHECKS)/monitor_repeat/check.log \
	    || { echo "FAIL monitor-repeat-bad: run mon_reset did not flag the repeated word"; exit 1; }

# ------------------------------------------------------------------------------
# No engine result taken before push 73 after reset
# ------------------------------------------------------------------------------

fill-proof:
	tests/formal/ec_fill_hidden.sh

# A copy of the sequencer that counts the engine latency as 57 pushes
fill-proof-bad:
	rm -rf $(CHECKS)/fill_bad
	mkdir -p $(CHECKS)/fill_bad
	cp -r rtl $(CHECKS)/fill_bad/
	patch -d $(CHECKS)/fill_bad -p1 --forward --quiet < $(CHECK_CASES)/fill_engine_latency_57.patch
	$(EXPECT_FAIL) fill-proof-bad "Assert failed in ec_fill_hidden" $(CHECKS)/fill_bad/check.log \
	    tests/formal/ec_fill_hidden.sh $(CHECKS)/fill_bad

# ------------------------------------------------------------------------------
# Step control against its pre-change stage 3
# ------------------------------------------------------------------------------

step-proof:
	tests/formal/ec_step_stage3.sh

# A copy of ec_step whose saturation test of PX reads the bit below the sign
step-proof-bad:
	rm -rf $(CHECKS)/step_bad
	mkdir -p $(CHECKS)/step_bad
	cp -r rtl $(CHECKS)/step_bad/
	patch -d $(CHECKS)/step_bad -p1 --forward --quiet < $(CHECK_CASES)/step_saturation_sign.patch
	$(EXPECT_FAIL) step-proof-bad "Assert failed in ec_step_stage3" $(CHECKS)/step_bad/check.log \
	    tests/formal/ec_step_stage3.sh $(CHECKS)/step_bad

# ------------------------------------------------------------------------------
# Utilization of both outlines
# ------------------------------------------------------------------------------

utilization:
	FULL_DB=$(FULL_DB) CUT_DB=$(CUT_DB) REPORT=$(CHECKS)/utilization.rpt \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/utilization.tcl

# A target of 30% for the full outline, and a database that does not exist
utilization-bad:
	$(EXPECT_FAIL) utilization-bad "ec_full utilization .* is not within" $(CHECKS)/utilization_bad/target.log \
	    env UTILIZATION_FULL=0.30 FULL_DB=$(FULL_DB) CUT_DB=$(CUT_DB) REPORT=$(CHECKS)/utilization_bad/target.rpt \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/utilization.tcl
	$(EXPECT_FAIL) utilization-bad "missing $(CHECKS)/none.odb" $(CHECKS)/utilization_bad/missing.log \
	    env FULL_DB=$(FULL_DB) CUT_DB=$(CHECKS)/none.odb REPORT=$(CHECKS)/utilization_bad/missing.rpt \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/utilization.tcl

# ------------------------------------------------------------------------------
# Pin proof between the outlines
# ------------------------------------------------------------------------------

# The flow's check-pins compares the two 3_pins databases and rebuilds them
# when their inputs change. This target runs the same script on the newest
# databases as they are.
pins:
	FULL_DB=$(FULL_DB) CUT_DB=$(CUT_DB) $(CHECK_OPENROAD) $(TCL)/check_pins.tcl

# Bad inputs: copies of ec_cut's pin database with a west pin moved by two
# tracks, and with two north pins exchanged
PINS_CUT  := $(BUILD)/ec_cut/3_pins.odb
PINS_FULL := $(BUILD)/ec_full/3_pins.odb

pins-bad:
	@mkdir -p $(CHECKS)/pins
	CHANGE=move_pin PINS="rx_i[3]" OFFSET_UM=0.84 DATABASE=$(PINS_CUT) OUTPUT=$(CHECKS)/pins/moved.odb \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/bad_database.tcl
	$(EXPECT_FAIL) pins-bad "rx_i\[3\] moves" $(CHECKS)/pins/moved.log \
	    env FULL_DB=$(PINS_FULL) CUT_DB=$(CHECKS)/pins/moved.odb $(CHECK_OPENROAD) $(TCL)/check_pins.tcl
	CHANGE=swap_pins PINS="mon_data[4] mon_data[5]" DATABASE=$(PINS_CUT) OUTPUT=$(CHECKS)/pins/swapped.odb \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/bad_database.tcl
	$(EXPECT_FAIL) pins-bad "north pins change order" $(CHECKS)/pins/swapped.log \
	    env FULL_DB=$(PINS_FULL) CUT_DB=$(CHECKS)/pins/swapped.odb $(CHECK_OPENROAD) $(TCL)/check_pins.tcl

# Bad inputs of the pin proof on the abstracts (make handoff-pins): rx_i[3]
# moved by two tracks in ec_cut's LEF, which the outlines' comparison must
# find, and moved alike in both, which only the LEF against its database finds
LEF_PINS      := FULL_DB=$(BUILD)/ec_full/final.odb CUT_DB=$(BUILD)/ec_cut/final.odb
LEF_FULL      := $(HANDOFF)/ec_full/estuary_ec.lef
LEF_CUT       := $(HANDOFF)/ec_cut/estuary_ec.lef

lef-pins-bad: $(LEF_FULL) $(LEF_CUT)
	@mkdir -p $(CHECKS)/lef_pins
	awk -f $(CHECK_CASES)/lef_move_rx_i3.awk $(LEF_FULL) > $(CHECKS)/lef_pins/ec_full_moved.lef
	awk -f $(CHECK_CASES)/lef_move_rx_i3.awk $(LEF_CUT) > $(CHECKS)/lef_pins/ec_cut_moved.lef
	$(EXPECT_FAIL) lef-pins-bad "abstracts: rx_i\[3\] moves" $(CHECKS)/lef_pins/cut_moved.log \
	    env $(LEF_PINS) FULL_LEF=$(LEF_FULL) CUT_LEF=$(CHECKS)/lef_pins/ec_cut_moved.lef \
	    $(CHECK_OPENROAD) $(TCL)/check_pins.tcl
	$(EXPECT_FAIL) lef-pins-bad "ec_full: rx_i\[3\] in the LEF is not where the layout puts it" \
	    $(CHECKS)/lef_pins/both_moved.log \
	    env $(LEF_PINS) FULL_LEF=$(CHECKS)/lef_pins/ec_full_moved.lef CUT_LEF=$(CHECKS)/lef_pins/ec_cut_moved.lef \
	    $(CHECK_OPENROAD) $(TCL)/check_pins.tcl

# ------------------------------------------------------------------------------
# Abstract against its layout
# ------------------------------------------------------------------------------

# Bad input of the abstract check (abstract.checked of make handoff): ec_cut's
# abstract without its Metal4 obstructions
abstract-bad: $(LEF_CUT)
	@mkdir -p $(CHECKS)/abstract
	awk -f $(CHECK_CASES)/lef_drop_metal4_obs.awk $(LEF_CUT) > $(CHECKS)/abstract/ec_cut_no_metal4.lef
	$(EXPECT_FAIL) abstract-bad "Metal4: .* routed shapes outside the abstract" $(CHECKS)/abstract/check.log \
	    $(PYTHON_EXE) flow/check_abstract.py $(CHECKS)/abstract/ec_cut_no_metal4.lef $(BUILD)/ec_cut/final.gds $(TOP)

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

clock-report:
	$(CHECK_TOOLS)/clock_report.sh $(CLOCK_DB) $(CHECKS)/clocks

# A clock slew limit of 100 ps, tighter than the tree meets
clock-report-bad:
	$(EXPECT_FAIL) clock-report-bad "slew over the limit at" $(CHECKS)/clocks_bad/check.log \
	    env CLOCK_SLEW_LIMIT_NS=0.1 $(CHECK_TOOLS)/clock_report.sh $(CLOCK_DB) $(CHECKS)/clocks_bad

# ------------------------------------------------------------------------------
# Targets that the sign-off command does not measure
# ------------------------------------------------------------------------------

targets:
	FULL_DB=$(FULL_DB) CUT_DB=$(CUT_DB) REPORT=$(CHECKS)/targets.rpt \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/targets.tcl

# ec_full standing in for ec_cut, and copies of ec_cut with one fault each
define bad_target
	CHANGE=$(1) $(2) DATABASE=$(CUT_DB) OUTPUT=$(CHECKS)/targets_bad/$(1).odb \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/bad_database.tcl
	$(EXPECT_FAIL) targets-bad "$(3)" $(CHECKS)/targets_bad/$(1).log \
	    env FULL_DB=$(FULL_DB) CUT_DB=$(CHECKS)/targets_bad/$(1).odb REPORT=$(CHECKS)/targets_bad/$(1).rpt \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/targets.tcl
endef

targets-bad:
	@mkdir -p $(CHECKS)/targets_bad
	$(EXPECT_FAIL) targets-bad "the cut outline loses 0.00 um" $(CHECKS)/targets_bad/uncut.log \
	    env FULL_DB=$(FULL_DB) CUT_DB=$(FULL_DB) REPORT=$(CHECKS)/targets_bad/uncut.rpt \
	    $(CHECK_OPENROAD) $(CHECK_TOOLS)/targets.tcl
	$(call bad_target,raise_die,OFFSET_UM=3.78,the cut outline loses 166.32 um of height)
	$(call bad_target,move_macro,MACRO=u_lane1.u_wgt_i.u_macro OFFSET_UM="0 37.8",ec_cut: macro u_lane1.u_wgt_i.u_macro .* is not inside the die)
	$(call bad_target,remove_macro,MACRO=u_err.u_macro,ec_cut has 2 RM_IHPSG13_1P_64x64_c2_bm_bist)
	$(call bad_target,gate_enable,,does not come from scan_mode)
	$(call bad_target,drop_layer,NET=VDD LAYER=TopMetal1,ec_cut VDD has no straps on both Metal5 and TopMetal1)

# ------------------------------------------------------------------------------
# Verdict of make signoff
# ------------------------------------------------------------------------------

# Reports of both levels, ec_full passed and ec_cut open
signoff-verdict-bad:
	rm -rf $(CHECKS)/signoff_verdict
	mkdir -p $(CHECKS)/signoff_verdict/ec_full $(CHECKS)/signoff_verdict/ec_cut
	cp $(CHECK_CASES)/signoff_report_pass.json $(CHECKS)/signoff_verdict/ec_full/report.json
	cp $(CHECK_CASES)/signoff_report_open.json $(CHECKS)/signoff_verdict/ec_cut/report.json
	$(EXPECT_FAIL) signoff-verdict-bad "ec_cut: OPEN, not signed off" $(CHECKS)/signoff_verdict/check.log \
	    $(MAKE) --no-print-directory signoff-verdict SIGNOFF_RUNS=$(CHECKS)/signoff_verdict
