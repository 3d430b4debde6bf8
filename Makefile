SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

TOP := essexite_iq
REV ?= base
THREADS ?= 4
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

export REV BUILD_DIR NETLIST SDC_FUNC SDC_SHIFT PLATFORM_DIR LIB_DIR THREADS TOP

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

EQUIV_NETLIST ?= $(GLOBAL_PLACED_NETLIST)

.PHONY: all lint bench synth place equiv signoff ci FORCE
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

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/$(BENCH_TOP): $(STAMPS)/bench.sha
	@mkdir -p $(@D)
	printf '%s\n' $(MACRO_MODELS) $(RTL) $(BENCH_FILES) \
		$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(@D)/files.f
	$(call verilate,$(BENCH_TOP),$(@D)/files.f,$(@D)/obj,$(@D)/build.log)
	cp $(@D)/obj/$(BENCH_TOP) $@

$(BENCH_DIR)/passed: $(BENCH_DIR)/$(BENCH_TOP)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(@D)/runs.txt
	failed=0; while read -r plusargs; do \
		log=$(@D)/$$(echo "$$plusargs" | tr -c 'a-z0-9=\n' '_').log; \
		if timeout 120 $< $$plusargs +period_ns=$(PERIOD_NS) </dev/null >$$log 2>&1 \
			&& [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; \
		then echo "pass $$plusargs"; else echo "FAIL $$plusargs ($$log)"; failed=1; fi; \
	done < $(@D)/runs.txt; [ $$failed = 0 ]
	touch $@

# synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha | $(SYNTH_LIBS)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_DIR=$(@D) SYNTH_RTL='$(RTL)' $(call synth,tools/synth.tcl,$(@D)/synth.log)
	cat $(@D)/cell_counts.txt $(@D)/worst_slack.txt

# layout through detailed placement
place: $(DETAIL_PLACED_DEF)

# equivalence of the last netlist of the flow with the RTL
equiv: $(BUILD)/equiv/passed

$(STAMPS)/equiv.sha: FORCE | $(EQUIV_NETLIST) $(NETLIST)
	@$(PYTHON) scripts/stamp.py $@ --text $(EQUIV_NETLIST) $(EQUIV_NETLIST) $(RTL) $(MACRO_MODELS) tools/equiv.py

$(BUILD)/equiv/passed: $(STAMPS)/equiv.sha
	@mkdir -p $(@D)
	$(call equiv,$(EQUIV_NETLIST),$(@D)/job,$(@D)/equiv.log)
	touch $@

# sign-off of the final base layout, which the layout's rules make
FINAL_DEF ?= $(BUILD)/base/final.def
FINAL_GDS ?= $(BUILD)/base/final.gds

signoff: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# continuous integration
CI_STEPS := ci-signoff ci-place ci-placed ci-equiv ci-early ci-floorplan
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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS)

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

ci-floorplan: $(GLOBAL_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(GLOBAL_PLACED_DEF)
