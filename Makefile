SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

TOP := essexite_iq
REV ?= base
THREADS ?= 4
# the router repeats a run exactly only at the same thread count, so the layout keeps its own
LAYOUT_THREADS := 8
PYTHON ?= python3
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

BUILD := build
BUILD_DIR := $(BUILD)/$(REV)
STAMPS := $(BUILD)/stamps
LIB_DIR := $(BUILD)/lib
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

export REV BUILD_DIR NETLIST SDC_FUNC SDC_SHIFT PLATFORM_DIR LIB_DIR THREADS LAYOUT_THREADS TOP

# sources, as design.json lists them
design = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL := $(call design,d["files"])
MACRO_MODELS := $(call design,p for m in d["macros"] for p in m["model"])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(wildcard $(call design,d["bench"]["files"]))
BENCH_DATA := $(wildcard $(addsuffix /*,$(call design,d["bench"]["data"])))

# run-time copies of the kit's slow Liberty, since most ship compressed
kit_lib = $(patsubst %.gz,%,$(notdir $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib*))))
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(LIB_DIR)/$(call kit_lib,$(group),$(vt),SS)))
SYNTH_LIBS += $(LIB_DIR)/fakeregfile_32x46.lib

include tools/tools.mk

# the layout's rules, which name GLOBAL_PLACED_DEF, GLOBAL_PLACED_NETLIST and DETAIL_PLACED_DEF for $(REV)
include flow/layout.mk

# the hand-off views of $(REV), from the routed database and the sign-off extraction
include flow/views.mk

# release 1.1: the fp/simd issue limit on the released databases
include eco/fp_limit/rules.mk

EQUIV_NETLIST ?= $(GLOBAL_PLACED_NETLIST)

.PHONY: all lint bench synth place layout equiv signoff ci FORCE
all: synth

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# content stamps: each is rewritten only when the hash of its inputs changes
$(STAMPS)/rtl.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL) $(MACRO_MODELS)

$(STAMPS)/synth.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ --text '$(notdir $(SYNTH_LIBS))' $(RTL) tools/synth.tcl $(SDC_FUNC)

$(STAMPS)/bench.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL) $(MACRO_MODELS) $(BENCH_FILES) $(BENCH_DATA) design.json

# lint
lint: $(BUILD)/lint/passed

$(BUILD)/lint/passed: $(STAMPS)/rtl.sha
	@mkdir -p $(@D)
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' 'endmodule' > $(@D)/cells.sv
	printf '%s\n' $(RTL) > $(@D)/files.f
	$(call lint,$(@D)/files.f,$(@D)/cells.sv $(MACRO_MODELS),$(@D)/lint.log)
	touch $@

# bench on Verilator, as sign-off runs it
BENCH_DIR := $(BUILD)/bench
PERIOD_NS := $(call design,[str(d["clocks"][0]["period_ns"])])
BENCH_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call run_bench,BINARY,FOLDER[,DESIGN]): every run of design.json, or of a patched copy's, passing on a last line
# BENCH PASS alone
define run_bench
$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(or $(3),design.json)"))["bench"]["plusargs"]))' > $(2)/runs.txt
failed=0; while read -r plusargs; do \
	log=$(2)/$$(echo "$$plusargs" | tr -c 'a-z0-9=\n' '_').log; \
	if timeout 120 $(1) $$plusargs +period_ns=$(PERIOD_NS) </dev/null >$$log 2>&1 \
		&& [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; \
	then echo "pass $$plusargs"; else echo "FAIL $$plusargs ($$log)"; failed=1; fi; \
done < $(2)/runs.txt; [ $$failed = 0 ]
endef

# $(call injected,BINARY,PLUSARG,LOG,MESSAGE,WHAT): a workload run with a fault injected must end in BENCH FAIL
# with the check's message
define injected
timeout 120 $(1) +test=workload +seed=1 $(2) +period_ns=$(PERIOD_NS) </dev/null >$(3) 2>&1 || true
if ! grep -q 'BENCH FAIL' $(3); then echo "bench passed with $(5)"; exit 1; fi
grep -m 2 '$(4)' $(3)
endef

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/$(BENCH_TOP): $(STAMPS)/bench.sha
	@mkdir -p $(@D)
	printf '%s\n' $(MACRO_MODELS) $(RTL) $(BENCH_FILES) $(BENCH_CELLS) > $(@D)/files.f
	$(call verilate,$(BENCH_TOP),$(@D)/files.f,$(@D)/obj,$(@D)/build.log)
	cp $(@D)/obj/$(BENCH_TOP) $@

$(BENCH_DIR)/passed: $(BENCH_DIR)/$(BENCH_TOP)
	$(call run_bench,$<,$(@D))
	touch $@

# the bench must refuse a completion tag that names the register of a single-cycle uop
.PHONY: bench-fails
bench-fails: $(BENCH_DIR)/$(BENCH_TOP)
	$(call injected,$<,+inject_single_tag=1,$(BENCH_DIR)/single_tag.log,completion tag for register,a completion tag for a single-cycle uop)

# The same runs with checks bound to the pointer macros and the clock gates. Sign-off's bench may see the ports
# alone, so these checks stay out of tb/, and sign-off runs them as a second bench for coverage and mutants.
POWER_DIR := $(BUILD)/power
POWER_CHECKS := tests/power/essexite_iq_power.sv

.PHONY: power-checks power-checks-fails
power-checks: $(POWER_DIR)/passed

$(POWER_DIR)/$(BENCH_TOP): $(STAMPS)/bench.sha $(POWER_CHECKS)
	@mkdir -p $(@D)
	printf '%s\n' $(MACRO_MODELS) $(RTL) $(BENCH_FILES) $(POWER_CHECKS) $(BENCH_CELLS) > $(@D)/files.f
	$(call verilate,$(BENCH_TOP),$(@D)/files.f,$(@D)/obj,$(@D)/build.log)
	cp $(@D)/obj/$(BENCH_TOP) $@

$(POWER_DIR)/passed: $(POWER_DIR)/$(BENCH_TOP)
	$(call run_bench,$<,$(@D))
	touch $@

# one spurious read enable of a pointer copy and one spurious enable of the stall counter's gate
power-checks-fails: $(POWER_DIR)/$(BENCH_TOP)
	$(call injected,$<,+inject_pointer_read=1,$(POWER_DIR)/pointer_read.log,where no wakeup lane needs it,a pointer copy read that no lane needs)
	$(call injected,$<,+inject_gate_pulse=1,$(POWER_DIR)/gate_pulse.log,where the register keeps its value,a clock gate pulse that loads nothing new)

# synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha | $(SYNTH_LIBS)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_DIR=$(@D) SYNTH_RTL='$(RTL)' $(call synth,tools/synth.tcl,$(@D)/synth.log)
	cat $(@D)/cell_counts.txt $(@D)/worst_slack.txt

# layout through detailed placement
place: $(DETAIL_PLACED_DEF)

# layout through routing: final database, GDS, clock latency reports and picture
layout: $(LAYOUT_RESULTS)

# equivalence of the last netlist of the flow with the RTL
EQUIV_DIR ?= $(BUILD)/equiv
equiv: $(EQUIV_DIR)/passed

$(STAMPS)/$(notdir $(EQUIV_DIR)).sha: FORCE | $(EQUIV_NETLIST) $(NETLIST)
	@$(PYTHON) scripts/stamp.py $@ --text $(EQUIV_NETLIST) $(EQUIV_NETLIST) $(RTL) $(MACRO_MODELS) tools/equiv.py

$(EQUIV_DIR)/passed: $(STAMPS)/$(notdir $(EQUIV_DIR)).sha
	@mkdir -p $(@D)
	$(call equiv,$(EQUIV_NETLIST),$(@D)/job,$(@D)/equiv.log)
	touch $@

# the final netlists of the two revisions, proved equal with the scan chains live
REVISIONS_DIR := $(BUILD)/equiv_revisions
.PHONY: equiv-revisions equiv-revisions-fails

equiv-revisions: $(BUILD)/base/final.v $(BUILD)/strip/final.v | $(SYNTH_LIBS)
	$(call equiv_netlists,$(BUILD)/base/final.v,$(BUILD)/strip/final.v,$(REVISIONS_DIR),$(REVISIONS_DIR).log) \
		|| { tail -n 20 $(REVISIONS_DIR).log; exit 1; }
	grep -E 'golden:|candidate:|accepted' $(REVISIONS_DIR).log

# the proof must fail once the first flops of chains 0 and 1 of strip take each other's scan input
equiv-revisions-fails: $(BUILD)/base/final.v $(BUILD)/strip/final.v | $(SYNTH_LIBS)
	@mkdir -p $(REVISIONS_DIR)_swapped
	$(PYTHON) scripts/swap_scan_inputs.py --report $(BUILD)/strip/scan_chains.rpt --chains 0 1 $(BUILD)/strip/final.v \
		$(REVISIONS_DIR)_swapped/strip.v
	if $(call equiv_netlists,$(BUILD)/base/final.v,$(REVISIONS_DIR)_swapped/strip.v,$(REVISIONS_DIR)_swapped/job,$(REVISIONS_DIR)_swapped.log); \
		then echo "the revisions were proved equal with two chains of strip exchanged"; exit 1; fi
	tail -n 4 $(REVISIONS_DIR)_swapped.log

# sign-off of release 1.1: both released layouts are rebuilt (base, then strip from base's scan-stitched netlist),
# the fp/simd issue limit is applied to each by ECO, and both ECO'd revisions are signed off. The two runs of the
# command go side by side, the second five minutes later, since each spends most of its time in a one-thread
# audit of the constraints; a run alone peaked near 20 GB
SIGNOFF_JOBS ?= 3
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
.PHONY: signoff own-checks

signoff:
	$(MAKE) --no-print-directory REV=base layout
	$(MAKE) --no-print-directory REV=strip layout
	$(MAKE) --no-print-directory fp-limit-synth
	$(MAKE) --no-print-directory REV=base fp-limit-layout
	$(MAKE) --no-print-directory REV=strip fp-limit-layout
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/$(TOP)_fp_limit.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	sleep 300; \
	signoff run signoff/$(TOP)_strip_fp_limit.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOGS)/strip.log 2>&1 & \
		strip=$$!; \
	wait $$base || status=1; wait $$strip || status=1; \
	grep -hE '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF) ' $(SIGNOFF_LOGS)/base.log $(SIGNOFF_LOGS)/strip.log; \
	$(MAKE) --no-print-directory fp-limit-own-checks || status=1; \
	for revision in base strip; do \
		$(MAKE) --no-print-directory RELEASE=1.1 REV=$$revision views-qa views-qa-fails || status=1; \
	done; \
	exit $$status

# release 1.0 as it was signed off: the released databases, their sign-off and the checks of our own
.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) --no-print-directory REV=base layout
	$(MAKE) --no-print-directory REV=strip layout
	@mkdir -p $(SIGNOFF_LOGS)_1.0
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOGS)_1.0/base.log 2>&1 & base=$$!; \
	sleep 300; \
	signoff run signoff/$(TOP)_strip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOGS)_1.0/strip.log 2>&1 & \
		strip=$$!; \
	wait $$base || status=1; wait $$strip || status=1; \
	grep -hE '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF) ' $(SIGNOFF_LOGS)_1.0/base.log $(SIGNOFF_LOGS)_1.0/strip.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# the hand-off set of both revisions of release 1.1, with a manifest of checksums and the commit
HANDOFF_DIR := $(BUILD)/handoff/$(TOP)-$(shell git describe --tags --always --dirty 2>/dev/null || echo unknown)

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory RELEASE=1.1 REV=base views-qa
	$(MAKE) --no-print-directory RELEASE=1.1 REV=strip views-qa
	$(PYTHON) scripts/handoff.py --build $(BUILD) --signoff-results $(SIGNOFF_RESULTS) --signoff-logs $(SIGNOFF_LOGS) \
		--release 1.1 --out $(HANDOFF_DIR)

# the checks of our own that the command does not make, on both revisions
own-checks:
	status=0; \
	$(MAKE) --no-print-directory -k power-checks || status=1; \
	$(MAKE) --no-print-directory -k REV=base check-floorplan scan-sim reset-sim slvt clock-skew || status=1; \
	$(MAKE) --no-print-directory -k REV=strip check-floorplan scan-sim slvt clock-skew \
		equiv EQUIV_NETLIST=$(BUILD)/strip/final.v EQUIV_DIR=$(BUILD)/equiv_strip || status=1; \
	$(MAKE) --no-print-directory equiv-revisions || status=1; \
	$(MAKE) --no-print-directory own-checks-fails || status=1; \
	exit $$status

# each check of our own, seen to fail on its bad input
.PHONY: own-checks-fails
own-checks-fails:
	status=0; \
	$(MAKE) --no-print-directory -k bench-fails power-checks-fails slvt-fails reset-sim-fails || status=1; \
	$(MAKE) --no-print-directory -k REV=base check-floorplan-fails scan-sim-fails clock-skew-fails || status=1; \
	$(MAKE) --no-print-directory -k REV=strip check-floorplan-strip-fails scan-sim-fails clock-skew-fails || status=1; \
	$(MAKE) --no-print-directory equiv-revisions-fails || status=1; \
	exit $$status

# netlist checks of our own, on the routed netlist
LAST_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_REPORT := $(BUILD_DIR)/scan_chains.rpt
SCAN_SIM_DIR := $(BUILD_DIR)/scan_sim
SCAN_BENCH := +incdir+tests/common tests/scan/scan_shift_tb.sv
RESET_SIM_DIR := $(BUILD)/reset_sim
RESET_BENCH := +incdir+tests/common tests/reset/reset_x_tb.sv +period_ns=$(PERIOD_NS)
BENCH_SOURCES := $(filter %.sv,$(SCAN_BENCH) $(RESET_BENCH)) $(wildcard tests/common/*.svh)
SLVT_LIMIT_PCT := 25
STDCELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SEQ_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

# the kit models only RVT cells, so the simulated copy of a netlist takes each LVT and SLVT cell as its RVT twin
rvt_copy = sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)

# one +chainN=LENGTH for each chain of the report, counting scan flops and not the lockup latch
scan_lengths = awk -F'\t' '$$2 ~ /^[0-9]+$$/ {n[$$1]++} END {for (c in n) printf "+chain%s=%d\n", c, n[c]}' $(1)

.PHONY: scan-sim scan-sim-fails reset-sim reset-sim-fails slvt slvt-fails

# scan shift through every chain
scan-sim: $(SCAN_SIM_DIR)/passed

$(call stage_stamp,scan_sim): FORCE | $(LAST_NETLIST) $(SCAN_REPORT)
	@$(PYTHON) scripts/stamp.py $@ --text $(LAST_NETLIST) $(LAST_NETLIST) $(SCAN_REPORT)

$(SCAN_SIM_DIR)/netlist.v: $(call stage_stamp,scan_sim)
	@mkdir -p $(@D)
	$(call rvt_copy,$(LAST_NETLIST),$@)

$(SCAN_SIM_DIR)/passed: $(SCAN_SIM_DIR)/netlist.v $(BENCH_SOURCES)
	printf '%s\n' $(STDCELL_MODELS) $(MACRO_MODELS) $< $(SCAN_BENCH) > $(@D)/files.f
	$(call scan_lengths,$(SCAN_REPORT)) >> $(@D)/files.f
	$(call gate_sim,scan_shift_tb,$(@D)/files.f,$(@D)/sim.log)
	grep -E '^chain|^SCAN' $(@D)/sim.log
	touch $@

# the simulation must fail once the first flops of chains 0 and 1 take each other's scan input
scan-sim-fails: $(SCAN_SIM_DIR)/netlist.v $(BENCH_SOURCES)
	@mkdir -p $(SCAN_SIM_DIR)/swapped
	$(PYTHON) scripts/swap_scan_inputs.py --report $(SCAN_REPORT) --chains 0 1 $< $(SCAN_SIM_DIR)/swapped/netlist.v
	printf '%s\n' $(STDCELL_MODELS) $(MACRO_MODELS) $(SCAN_SIM_DIR)/swapped/netlist.v $(SCAN_BENCH) > $(SCAN_SIM_DIR)/swapped/files.f
	$(call scan_lengths,$(SCAN_REPORT)) >> $(SCAN_SIM_DIR)/swapped/files.f
	if $(call gate_sim_run,scan_shift_tb,$(SCAN_SIM_DIR)/swapped/files.f,$(SCAN_SIM_DIR)/swapped/sim.log); then \
		echo "scan simulation passed with two chains exchanged"; exit 1; fi
	grep -E '^chain [01]:|SCAN FAIL' $(SCAN_SIM_DIR)/swapped/sim.log

# four-state reset of the RTL and of the synthesized netlist
reset-sim: $(RESET_SIM_DIR)/rtl.passed $(RESET_SIM_DIR)/netlist.passed

$(RESET_SIM_DIR)/rtl.passed: $(STAMPS)/rtl.sha $(BENCH_SOURCES)
	@mkdir -p $(@D)
	printf '%s\n' $(SEQ_MODELS) $(MACRO_MODELS) $(RTL) $(RESET_BENCH) > $(@D)/rtl.f
	$(call sim,reset_x_tb,$(@D)/rtl.f,,$(@D)/rtl.log)
	grep '^RESET' $(@D)/rtl.log
	touch $@

$(RESET_SIM_DIR)/netlist.passed: $(NETLIST) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(call rvt_copy,$<,$(@D)/netlist.v)
	printf '%s\n' $(STDCELL_MODELS) $(MACRO_MODELS) $(@D)/netlist.v $(RESET_BENCH) > $(@D)/netlist.f
	$(call gate_sim,reset_x_tb,$(@D)/netlist.f,$(@D)/netlist.log)
	grep '^RESET' $(@D)/netlist.log
	touch $@

# the simulation must fail on a copy of the credit counter whose registers have lost their reset
RESET_BROKEN := rtl/iq_credit.sv
RESET_BROKEN_COPY := $(RESET_SIM_DIR)/broken/$(notdir $(RESET_BROKEN))

reset-sim-fails: $(STAMPS)/rtl.sha $(BENCH_SOURCES)
	@mkdir -p $(RESET_SIM_DIR)/broken
	sed "s/if (!rst_n)/if (!1'b1)/" $(RESET_BROKEN) > $(RESET_BROKEN_COPY)
	! cmp -s $(RESET_BROKEN) $(RESET_BROKEN_COPY)
	printf '%s\n' $(SEQ_MODELS) $(MACRO_MODELS) $(patsubst $(RESET_BROKEN),$(RESET_BROKEN_COPY),$(RTL)) $(RESET_BENCH) \
		> $(RESET_SIM_DIR)/broken/rtl.f
	if $(call sim_run,reset_x_tb,$(RESET_SIM_DIR)/broken/rtl.f,,$(RESET_SIM_DIR)/broken/rtl.log); then \
		echo "reset simulation passed without the credit reset"; exit 1; fi
	grep -E '^clk cycle|RESET FAIL' $(RESET_SIM_DIR)/broken/rtl.log

# share of SLVT cells
slvt: $(LAST_NETLIST)
	$(PYTHON) scripts/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) $<

slvt-fails:
	! $(PYTHON) scripts/vt_share.py --limit-pct $(SLVT_LIMIT_PCT) tests/cases/slvt_over_limit.v

# continuous integration
CI_STEPS := ci-signoff ci-mutants ci-fp-limit ci-place ci-placed ci-equiv ci-early ci-floorplan
CI_DIR := $(BUILD)/ci
.PHONY: $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; placed=yes; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if [ $$placed = no ] && [ $$step != ci-signoff ]; then echo "== $$step skipped, since placement failed"; failed=$$((failed + 1)); \
		elif $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; [ $$step != ci-place ] || placed=no; fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed = 0 ]

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(THREADS)
	signoff run signoff/$(TOP)_strip.toml --only lock --out $(CI_DIR)/lock_strip -j $(THREADS)

# mutants need only the sources, so they run ahead of the layout and keep a report of their own
ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CI_DIR)/mutants -j $(THREADS)

# release 1.1: the patch applies, the patched RTL passes lint, and the patched bench passes every run
ci-fp-limit: fp-limit-lint fp-limit-bench
	signoff run signoff/$(TOP)_fp_limit.toml --only lock,design --out $(CI_DIR)/fp_limit -j $(THREADS)

ci-place: $(GLOBAL_PLACED_DEF)

# each mode's constraints, the macros and the supplies of the placed design; every endpoint is timed in some mode
ci-placed: $(GLOBAL_PLACED_DEF)
	@mkdir -p $(CI_DIR)
	PLACED_DB=$(<:.def=.odb) CHECK_SDC=$(SDC_FUNC) UNTIMED=$(CI_DIR)/untimed_func.txt \
		$(call pnr,scripts/check_placed.tcl,$(CI_DIR)/check_placed_func.log)
	$(call pnr_check,$(CI_DIR)/check_placed_func.log)
	PLACED_DB=$(<:.def=.odb) CHECK_SDC=$(SDC_SHIFT) UNTIMED=$(CI_DIR)/untimed_shift.txt \
		$(call pnr,scripts/check_placed.tcl,$(CI_DIR)/check_placed_shift.log)
	$(call pnr_check,$(CI_DIR)/check_placed_shift.log)
	comm -12 <(grep '^ ' $(CI_DIR)/untimed_func.txt | sort) <(grep '^ ' $(CI_DIR)/untimed_shift.txt | sort) > $(CI_DIR)/untimed.txt
	@if [ -s $(CI_DIR)/untimed.txt ]; then echo "timed in no mode:"; head -n 20 $(CI_DIR)/untimed.txt; exit 1; fi

ci-equiv: $(BUILD)/equiv/passed

ci-early: $(GLOBAL_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_DEF) -j $(THREADS)

# base, then strip against base's placed outline, pins and area
ci-floorplan: $(GLOBAL_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(GLOBAL_PLACED_DEF)
	$(MAKE) --no-print-directory REV=strip $(BUILD)/strip/scan_stitch.def
	REV=strip BUILD_DIR=$(BUILD)/strip $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/strip/scan_stitch.def \
		--base-def $(GLOBAL_PLACED_DEF)
