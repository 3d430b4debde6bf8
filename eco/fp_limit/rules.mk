# release 1.1: the fp/simd issue limit, as a patch to a copy of the 1.0 sources and an ECO on each revision's
# released routed database

FP_LIMIT := eco/fp_limit
FP_DIR := $(BUILD)/fp_limit
FP_SRC := $(FP_DIR)/src
FP_DESIGN := $(FP_SRC)/design.json
FP_PATCHES := $(FP_LIMIT)/rtl.patch $(wildcard $(FP_LIMIT)/model.patch $(FP_LIMIT)/tb.patch $(FP_LIMIT)/tests.patch \
	$(FP_LIMIT)/design.patch)
FP_TREES := rtl tb model tests

fp_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(FP_DESIGN)")); print(" ".join($(1)))' 2>/dev/null)

.PHONY: fp-limit-src fp-limit-synth fp-limit-lint fp-limit-bench

$(STAMPS)/fp_limit-src.sha: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ design.json scripts/patched_copy.py $(FP_PATCHES) \
		$(shell find $(FP_TREES) -type f | sort)

# the patched copy, with its own design description
fp-limit-src: $(FP_DESIGN)

$(FP_DESIGN): $(STAMPS)/fp_limit-src.sha
	$(PYTHON) scripts/patched_copy.py --out $(FP_SRC) --patch $(FP_PATCHES) -- $(FP_TREES)

# the patched RTL, resynthesized with the script and libraries of release 1.0
FP_SYNTH_DIR := $(FP_DIR)/synth
FP_NETLIST := $(FP_SYNTH_DIR)/$(TOP).v

fp-limit-synth: $(FP_NETLIST)

$(STAMPS)/fp_limit-synth.sha: FORCE | $(FP_DESIGN)
	@$(PYTHON) scripts/stamp.py $@ --text '$(notdir $(SYNTH_LIBS))' $(call fp_design,d["files"]) tools/synth.tcl $(SDC_FUNC)

$(FP_NETLIST): $(STAMPS)/fp_limit-synth.sha | $(SYNTH_LIBS)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_DIR=$(@D) SYNTH_RTL='$(call fp_design,d["files"])' $(call synth,tools/synth.tcl,$(@D)/synth.log)
	cat $(@D)/cell_counts.txt $(@D)/worst_slack.txt

fp-limit-lint: $(FP_DIR)/lint/passed

$(FP_DIR)/lint/passed: $(FP_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' 'endmodule' > $(@D)/cells.sv
	printf '%s\n' $(call fp_design,d["files"]) > $(@D)/files.f
	$(call lint,$(@D)/files.f,$(@D)/cells.sv $(call fp_design,[p for m in d["macros"] for p in m["model"]]),$(@D)/lint.log)
	touch $@

# the patched bench on the patched RTL, every run of the copy's design description
FP_BENCH_DIR := $(FP_DIR)/bench

fp-limit-bench: $(FP_BENCH_DIR)/passed

$(FP_BENCH_DIR)/$(BENCH_TOP): $(FP_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(call fp_design,[p for m in d["macros"] for p in m["model"]] + d["files"]) \
		$(wildcard $(call fp_design,d["bench"]["files"])) $(BENCH_CELLS) > $(@D)/files.f
	$(call verilate,$(BENCH_TOP),$(@D)/files.f,$(@D)/obj,$(@D)/build.log)
	cp $(@D)/obj/$(BENCH_TOP) $@

$(FP_BENCH_DIR)/passed: $(FP_BENCH_DIR)/$(BENCH_TOP)
	$(call run_bench,$<,$(@D),$(FP_DESIGN))
	touch $@

# the logical change list, defined once on base and committed; this rebuilds it and must give the same list
FP_CHANGES := $(FP_LIMIT)/changes.tcl

.PHONY: fp-limit-changes
fp-limit-changes: $(FP_NETLIST) | $(BUILD)/base/final.v $(BUILD)/strip/final.v
	@mkdir -p $(FP_DIR)
	$(PYTHON) $(FP_LIMIT)/change_list.py --resynth $(FP_NETLIST) --base $(BUILD)/base/final.v \
		--base-def $(BUILD)/base/final.def --chains $(BUILD)/base/scan_chains.rpt --check $(BUILD)/strip/final.v \
		--out $(FP_DIR)/changes.tcl
	diff -u $(FP_CHANGES) $(FP_DIR)/changes.tcl

# the comparison must fail on a copy of the committed list in which one new cell has another master
.PHONY: fp-limit-changes-fails
fp-limit-changes-fails: fp-limit-changes
	sed 's/^add_cell fp_limit_eco_28 NAND2x1_ASAP7_75t_R$$/add_cell fp_limit_eco_28 NOR2x1_ASAP7_75t_R/' $(FP_CHANGES) \
		> $(FP_DIR)/changes_altered.tcl
	test $$(diff $(FP_CHANGES) $(FP_DIR)/changes_altered.tcl | grep -c '^>') = 1
	! diff -u $(FP_DIR)/changes_altered.tcl $(FP_DIR)/changes.tcl > $(FP_DIR)/changes_altered.diff
	grep '^+add_cell fp_limit_eco_28 NAND2x1' $(FP_DIR)/changes_altered.diff

# the change on the released routed database of $(REV), then the repair stage on its result: new final database,
# DEF, netlist, extraction and GDS
FP_REV_DIR := $(FP_DIR)/$(REV)
FP_ECO_DIR := $(FP_REV_DIR)/eco

$(STAMPS)/fp_limit-$(REV)-eco.sha: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) $(FP_LIMIT)/eco.tcl $(FP_LIMIT)/stage.tcl $(FP_CHANGES) \
		flow/settings.tcl flow/report.tcl $(SDC_FUNC)

$(FP_ECO_DIR)/final.odb $(FP_ECO_DIR)/final.def $(FP_ECO_DIR)/final.v $(FP_ECO_DIR)/final.spef &: \
		$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(STAMPS)/fp_limit-$(REV)-eco.sha
	@mkdir -p $(FP_ECO_DIR)
	ECO_DIR=$(FP_ECO_DIR) RELEASED_DB=$(BUILD_DIR)/final.odb CHANGE_LIST=$(FP_CHANGES) FLOW_DIR=flow \
		$(call pnr,$(FP_LIMIT)/eco.tcl,$(FP_ECO_DIR)/eco.log)
	$(call pnr_check,$(FP_ECO_DIR)/eco.log)
	cat $(FP_ECO_DIR)/eco.rpt

# supply straps over the macros for the static drop at SS, and the scan_en port buffer and hold repair for the
# shift mode
$(STAMPS)/fp_limit-$(REV)-repair.sha: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) $(FP_LIMIT)/repair.tcl $(FP_LIMIT)/stage.tcl flow/settings.tcl \
		flow/report.tcl $(SDC_SHIFT)

$(FP_REV_DIR)/final.odb $(FP_REV_DIR)/final.def $(FP_REV_DIR)/final.v $(FP_REV_DIR)/final.spef &: \
		$(FP_ECO_DIR)/final.odb $(FP_ECO_DIR)/final.spef $(STAMPS)/fp_limit-$(REV)-repair.sha
	REPAIR_DIR=$(FP_REV_DIR) ECO_DB=$(FP_ECO_DIR)/final.odb FLOW_DIR=flow \
		$(call pnr,$(FP_LIMIT)/repair.tcl,$(FP_REV_DIR)/repair.log)
	$(call pnr_check,$(FP_REV_DIR)/repair.log)
	cat $(FP_REV_DIR)/repair.rpt

$(FP_REV_DIR)/final.gds: $(FP_REV_DIR)/final.def $(call stage_stamp,gds)
	klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(GDS_LEFS)' -rd gds_files='$(GDS_CELLS)' \
		-rd allow_empty='$(GDS_EMPTY)' </dev/null >$(FP_REV_DIR)/gds.log 2>&1 || $(call show_log,$(FP_REV_DIR)/gds.log)
	tail -n 2 $(FP_REV_DIR)/gds.log

# the released chain report with the new registers where the change list puts them
$(FP_REV_DIR)/scan_chains.rpt: $(BUILD_DIR)/scan_chains.rpt $(FP_CHANGES) $(FP_LIMIT)/chains.py
	@mkdir -p $(@D)
	$(PYTHON) $(FP_LIMIT)/chains.py --report $< --changes $(FP_CHANGES) --out $@

.PHONY: fp-limit-layout fp-limit-own-checks fp-limit-own-checks-fails
fp-limit-layout: $(FP_REV_DIR)/final.odb $(FP_REV_DIR)/final.gds $(FP_REV_DIR)/scan_chains.rpt

# checks of our own on the patched RTL and on both ECO'd revisions
FP_RTL = $(call fp_design,d["files"])
FP_BENCH_FILES = $(wildcard $(call fp_design,d["bench"]["files"]))
FP_POWER_DIR := $(FP_DIR)/power
FP_POWER_CHECKS := $(FP_SRC)/tests/power/essexite_iq_power.sv
FP_RESET_DIR := $(FP_DIR)/reset_sim
FP_RESET_BENCH = +incdir+$(FP_SRC)/tests/common $(FP_SRC)/tests/reset/reset_x_tb.sv +period_ns=$(PERIOD_NS)
FP_SCAN_BENCH := +incdir+$(FP_SRC)/tests/common $(FP_SRC)/tests/scan/scan_shift_tb.sv

fp-limit-own-checks: $(FP_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory -k fp-limit-changes fp-limit-bench fp-limit-saturation fp-limit-power-checks \
		fp-limit-reset-sim || status=1; \
	for revision in base strip; do \
		$(MAKE) --no-print-directory -k REV=$$revision fp-limit-check-floorplan fp-limit-scan-sim fp-limit-slvt \
			fp-limit-clock-skew fp-limit-equiv || status=1; \
	done; \
	$(MAKE) --no-print-directory fp-limit-equiv-revisions || status=1; \
	$(MAKE) --no-print-directory fp-limit-own-checks-fails || status=1; \
	exit $$status

fp-limit-own-checks-fails: $(FP_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory -k fp-limit-changes-fails fp-limit-bench-fails fp-limit-power-checks-fails \
		fp-limit-reset-sim-fails fp-limit-slvt-fails || status=1; \
	for revision in base strip; do \
		$(MAKE) --no-print-directory -k REV=$$revision fp-limit-scan-sim-fails fp-limit-check-floorplan-fails \
			fp-limit-clock-skew-fails || status=1; \
	done; \
	$(MAKE) --no-print-directory REV=base fp-limit-equiv-fails || status=1; \
	$(MAKE) --no-print-directory fp-limit-equiv-revisions-fails || status=1; \
	exit $$status

# FPHOLD saturation, which takes too long for the runs that every netlist and mutant repeats
.PHONY: fp-limit-saturation
fp-limit-saturation: $(FP_BENCH_DIR)/$(BENCH_TOP)
	timeout 300 $< +test=fphold_saturation +seed=6 +period_ns=$(PERIOD_NS) </dev/null >$(FP_BENCH_DIR)/saturation.log 2>&1 \
		|| $(call show_log,$(FP_BENCH_DIR)/saturation.log)
	test "$$(grep -v '^- ' $(FP_BENCH_DIR)/saturation.log | tail -n 1)" = "BENCH PASS"
	grep '^FIGURE fphold_saturated' $(FP_BENCH_DIR)/saturation.log

.PHONY: fp-limit-bench-fails fp-limit-power-checks fp-limit-power-checks-fails fp-limit-reset-sim fp-limit-reset-sim-fails
fp-limit-bench-fails: $(FP_BENCH_DIR)/$(BENCH_TOP)
	$(call injected,$<,+inject_single_tag=1,$(FP_BENCH_DIR)/single_tag.log,completion tag for register,a completion tag for a single-cycle uop)

fp-limit-power-checks: $(FP_POWER_DIR)/passed

$(FP_POWER_DIR)/$(BENCH_TOP): $(FP_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(MACRO_MODELS) $(FP_RTL) $(FP_BENCH_FILES) $(FP_POWER_CHECKS) $(BENCH_CELLS) > $(@D)/files.f
	$(call verilate,$(BENCH_TOP),$(@D)/files.f,$(@D)/obj,$(@D)/build.log)
	cp $(@D)/obj/$(BENCH_TOP) $@

$(FP_POWER_DIR)/passed: $(FP_POWER_DIR)/$(BENCH_TOP)
	$(call run_bench,$<,$(@D),$(FP_DESIGN))
	touch $@

fp-limit-power-checks-fails: $(FP_POWER_DIR)/$(BENCH_TOP)
	$(call injected,$<,+inject_pointer_read=1,$(FP_POWER_DIR)/pointer_read.log,where no wakeup lane needs it,a pointer copy read that no lane needs)
	$(call injected,$<,+inject_gate_pulse=1,$(FP_POWER_DIR)/gate_pulse.log,where the register keeps its value,a clock gate pulse that loads nothing new)

fp-limit-reset-sim: $(FP_DESIGN) $(FP_NETLIST)
	@mkdir -p $(FP_RESET_DIR)
	printf '%s\n' $(SEQ_MODELS) $(MACRO_MODELS) $(FP_RTL) $(FP_RESET_BENCH) > $(FP_RESET_DIR)/rtl.f
	$(call sim,reset_x_tb,$(FP_RESET_DIR)/rtl.f,,$(FP_RESET_DIR)/rtl.log)
	grep '^RESET' $(FP_RESET_DIR)/rtl.log
	$(call rvt_copy,$(FP_NETLIST),$(FP_RESET_DIR)/netlist.v)
	printf '%s\n' $(STDCELL_MODELS) $(MACRO_MODELS) $(FP_RESET_DIR)/netlist.v $(FP_RESET_BENCH) > $(FP_RESET_DIR)/netlist.f
	$(call gate_sim,reset_x_tb,$(FP_RESET_DIR)/netlist.f,$(FP_RESET_DIR)/netlist.log)
	grep '^RESET' $(FP_RESET_DIR)/netlist.log

# the simulation must fail on a copy whose new MODE bit 3 has lost its reset
FP_RESET_BROKEN := $(FP_SRC)/rtl/iq_regport_core.sv

fp-limit-reset-sim-fails: $(FP_DESIGN)
	@mkdir -p $(FP_RESET_DIR)/broken
	sed "s/mode <= 4'b0001;/mode <= {mode[3], 3'b001};/" $(FP_RESET_BROKEN) > $(FP_RESET_DIR)/broken/$(notdir $(FP_RESET_BROKEN))
	! cmp -s $(FP_RESET_BROKEN) $(FP_RESET_DIR)/broken/$(notdir $(FP_RESET_BROKEN))
	printf '%s\n' $(SEQ_MODELS) $(MACRO_MODELS) \
		$(patsubst $(FP_RESET_BROKEN),$(FP_RESET_DIR)/broken/$(notdir $(FP_RESET_BROKEN)),$(FP_RTL)) \
		$(FP_RESET_BENCH) > $(FP_RESET_DIR)/broken/rtl.f
	if $(call sim_run,reset_x_tb,$(FP_RESET_DIR)/broken/rtl.f,,$(FP_RESET_DIR)/broken/rtl.log); then \
		echo "reset simulation passed without the reset of MODE bit 3"; exit 1; fi
	grep -E '^clk cycle|RESET FAIL' $(FP_RESET_DIR)/broken/rtl.log

.PHONY: fp-limit-check-floorplan fp-limit-scan-sim fp-limit-scan-sim-fails fp-limit-slvt fp-limit-clock-skew fp-limit-equiv
fp-limit-check-floorplan: $(FP_REV_DIR)/final.def $(FP_REV_DIR)/scan_chains.rpt
	$(PYTHON) scripts/check_floorplan.py --def $< --scan $(FP_REV_DIR)/scan_chains.rpt

fp-limit-scan-sim: $(FP_REV_DIR)/final.v $(FP_REV_DIR)/scan_chains.rpt
	@mkdir -p $(FP_REV_DIR)/scan_sim
	$(call rvt_copy,$<,$(FP_REV_DIR)/scan_sim/netlist.v)
	printf '%s\n' $(STDCELL_MODELS) $(MACRO_MODELS) $(FP_REV_DIR)/scan_sim/netlist.v $(FP_SCAN_BENCH) > $(FP_REV_DIR)/scan_sim/files.f
	$(call scan_lengths,$(FP_REV_DIR)/scan_chains.rpt) >> $(FP_REV_DIR)/scan_sim/files.f
	$(call gate_sim,scan_shift_tb,$(FP_REV_DIR)/scan_sim/files.f,$(FP_REV_DIR)/scan_sim/sim.log)
	grep -E '^chain|^SCAN' $(FP_REV_DIR)/scan_sim/sim.log

fp-limit-scan-sim-fails: $(FP_REV_DIR)/final.v $(FP_REV_DIR)/scan_chains.rpt
	@mkdir -p $(FP_REV_DIR)/scan_sim/swapped
	$(PYTHON) scripts/swap_scan_inputs.py --report $(FP_REV_DIR)/scan_chains.rpt --chains 0 1 $< $(FP_REV_DIR)/scan_sim/swapped/final.v
	$(call rvt_copy,$(FP_REV_DIR)/scan_sim/swapped/final.v,$(FP_REV_DIR)/scan_sim/swapped/netlist.v)
	printf '%s\n' $(STDCELL_MODELS) $(MACRO_MODELS) $(FP_REV_DIR)/scan_sim/swapped/netlist.v $(FP_SCAN_BENCH) \
		> $(FP_REV_DIR)/scan_sim/swapped/files.f
	$(call scan_lengths,$(FP_REV_DIR)/scan_chains.rpt) >> $(FP_REV_DIR)/scan_sim/swapped/files.f
	if $(call gate_sim_run,scan_shift_tb,$(FP_REV_DIR)/scan_sim/swapped/files.f,$(FP_REV_DIR)/scan_sim/swapped/sim.log); then \
		echo "scan simulation passed with two chains exchanged"; exit 1; fi
	grep -E '^chain [01]:|SCAN FAIL' $(FP_REV_DIR)/scan_sim/swapped/sim.log

fp-limit-slvt: $(FP_REV_DIR)/final.v
	$(PYTHON) scripts/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) $<

.PHONY: fp-limit-check-floorplan-fails fp-limit-slvt-fails fp-limit-clock-skew-fails fp-limit-equiv-fails
fp-limit-slvt-fails:
	! $(PYTHON) scripts/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) tests/cases/slvt_over_limit.v

# base must refuse a pin order with two pins exchanged, and strip a copy of its ECO'd DEF with a south and a
# north pin one M3 track to the east of where base has them
FP_PIN_MOVED_DEF := $(FP_REV_DIR)/pin_moved.def

fp-limit-check-floorplan-fails: $(FP_REV_DIR)/final.def $(FP_REV_DIR)/scan_chains.rpt
	if [ $(REV) = base ]; then \
		! $(PYTHON) scripts/check_floorplan.py --def $< --scan $(FP_REV_DIR)/scan_chains.rpt \
			--pin-order tests/cases/pin_order_swapped.csv > $(FP_REV_DIR)/check_floorplan_fails.log; \
		grep '^FAIL pin sides and order' $(FP_REV_DIR)/check_floorplan_fails.log; \
	else \
		awk '/^ *- (alu_tag\[0\]|ld_tag_valid) / {pin = 1} pin && /FIXED/ {$$4 += 36; pin = 0} 1' $< > $(FP_PIN_MOVED_DEF); \
		test $$(diff $< $(FP_PIN_MOVED_DEF) | grep -c '^>') = 2; \
		! $(PYTHON) scripts/check_floorplan.py --def $(FP_PIN_MOVED_DEF) --scan $(FP_REV_DIR)/scan_chains.rpt \
			> $(FP_REV_DIR)/check_floorplan_fails.log; \
		grep '^FAIL south and west pins as base: alu_tag\[0\] M3' $(FP_REV_DIR)/check_floorplan_fails.log; \
		grep '^FAIL north pins as base: ld_tag_valid M3' $(FP_REV_DIR)/check_floorplan_fails.log; \
	fi

fp-limit-clock-skew: $(FP_REV_DIR)/final.odb $(FP_REV_DIR)/final.spef
	for corner in slow fast; do \
		BUILD_DIR=$(FP_REV_DIR) SKEW_CORNER=$$corner $(call pnr,scripts/clock_skew.tcl,$(FP_REV_DIR)/clock_skew_$$corner.log); \
	done
	head -n 9 $(FP_REV_DIR)/final_clock_skew_slow.rpt $(FP_REV_DIR)/final_clock_skew_fast.rpt
	$(call clock_latency,$(FP_REV_DIR),doc/integration.rst)

fp-limit-clock-skew-fails: $(FP_REV_DIR)/final_clock_skew_slow.rpt $(FP_REV_DIR)/final_clock_skew_fast.rpt
	$(call clock_latency_fails,$(FP_REV_DIR))

fp-limit-equiv: $(FP_REV_DIR)/final.v $(FP_NETLIST) | $(SYNTH_LIBS)
	@mkdir -p $(FP_REV_DIR)/equiv
	$(call equiv,$<,$(FP_REV_DIR)/equiv/job,$(FP_REV_DIR)/equiv/equiv.log,$(FP_SYNTH_DIR),$(FP_RTL))
	tail -n 3 $(FP_REV_DIR)/equiv/equiv.log

# the proof must fail on a copy of the ECO'd netlist in which one NAND of the change list is a NOR
FP_EQUIV_BAD := $(FP_REV_DIR)/equiv_bad

fp-limit-equiv-fails: $(FP_REV_DIR)/final.v $(FP_NETLIST) | $(SYNTH_LIBS)
	@mkdir -p $(FP_EQUIV_BAD)
	sed -E 's/^( *)NAND2x1_ASAP7_75t_R fp_limit_eco_28 /\1NOR2x1_ASAP7_75t_R fp_limit_eco_28 /' $< > $(FP_EQUIV_BAD)/final.v
	test $$(diff $< $(FP_EQUIV_BAD)/final.v | grep -c '^>') = 1
	if $(call equiv_run,$(FP_EQUIV_BAD)/final.v,$(FP_EQUIV_BAD)/job,$(FP_EQUIV_BAD)/equiv.log,$(FP_SYNTH_DIR),$(FP_RTL)); then \
		echo "the ECO'd netlist was proved equal with fp_limit_eco_28 a NOR"; exit 1; fi
	grep -E 'Found difference|points that differ|Verdict' $(FP_EQUIV_BAD)/equiv.log

# the two ECO'd netlists, register by register with the scan chains live, and once with two chains exchanged
FP_REVISIONS_DIR := $(FP_DIR)/equiv_revisions
.PHONY: fp-limit-equiv-revisions fp-limit-equiv-revisions-fails

fp-limit-equiv-revisions: $(FP_DIR)/base/final.v $(FP_DIR)/strip/final.v | $(SYNTH_LIBS)
	$(call equiv_netlists,$(FP_DIR)/base/final.v,$(FP_DIR)/strip/final.v,$(FP_REVISIONS_DIR),$(FP_REVISIONS_DIR).log) \
		|| { tail -n 20 $(FP_REVISIONS_DIR).log; exit 1; }
	grep -E 'golden:|candidate:|accepted' $(FP_REVISIONS_DIR).log

fp-limit-equiv-revisions-fails: $(FP_DIR)/base/final.v $(FP_DIR)/strip/final.v $(FP_DIR)/strip/scan_chains.rpt | $(SYNTH_LIBS)
	@mkdir -p $(FP_REVISIONS_DIR)_swapped
	$(PYTHON) scripts/swap_scan_inputs.py --report $(FP_DIR)/strip/scan_chains.rpt --chains 0 1 $(FP_DIR)/strip/final.v \
		$(FP_REVISIONS_DIR)_swapped/strip.v
	if $(call equiv_netlists,$(FP_DIR)/base/final.v,$(FP_REVISIONS_DIR)_swapped/strip.v,$(FP_REVISIONS_DIR)_swapped/job,$(FP_REVISIONS_DIR)_swapped.log); \
		then echo "the revisions were proved equal with two chains of strip exchanged"; exit 1; fi
	tail -n 4 $(FP_REVISIONS_DIR)_swapped.log

# picture of the ECO'd layout: the change list's cells in red and the repair cells in orange over the released
# cells; kept in runs/
FP_PICTURE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

.PHONY: fp-limit-picture
fp-limit-picture: runs/eco_$(REV).png

runs/eco_$(REV).png: $(FP_REV_DIR)/final.def $(BUILD_DIR)/final.def $(FP_CHANGES) $(FP_LIMIT)/picture.py
	klayout -zz -r $(FP_LIMIT)/picture.py -rd def_file=$< -rd released_def=$(BUILD_DIR)/final.def \
		-rd changes=$(FP_CHANGES) -rd lef_files='$(FP_PICTURE_LEFS)' -rd out_file=$@ \
		</dev/null >$(FP_REV_DIR)/picture.log 2>&1 || $(call show_log,$(FP_REV_DIR)/picture.log)

# nets that the ECO rerouted, split into those with changed pins and routed neighbours, with each neighbour's
# distance from the nearest added cell; the basis of the nets_rerouted target
.PHONY: fp-limit-reroutes
fp-limit-reroutes: $(FP_REV_DIR)/reroutes.tsv

$(FP_REV_DIR)/reroutes.tsv: $(FP_REV_DIR)/final.def $(BUILD_DIR)/final.def $(FP_LIMIT)/reroute_survey.py
	$(PYTHON) $(FP_LIMIT)/reroute_survey.py --start $(BUILD_DIR)/final.def --final $< >$@.tmp
	mv $@.tmp $@
	cat $@
