# hand-off views of $(REV), from the routed database and the sign-off extraction

# RELEASE=1.1 takes the views of the revision with the fp/simd issue limit, made by ECO on the released database
RELEASE ?= 1.0
ifeq ($(RELEASE),1.1)
VIEW_SOURCE := $(BUILD)/fp_limit/$(REV)
SIGNOFF_NAME := $(if $(filter strip,$(REV)),$(TOP)_strip,$(TOP))_fp_limit
VIEWS_DIR := $(BUILD)/fp_limit/views/$(REV)
VIEW_STAMP := fp_limit-$(REV)
else
VIEW_SOURCE := $(BUILD_DIR)
SIGNOFF_NAME := $(if $(filter strip,$(REV)),$(TOP)_strip,$(TOP))
VIEWS_DIR := $(BUILD)/views/$(REV)
VIEW_STAMP := $(REV)
endif
SIGNOFF_RESULTS ?= $(BUILD)/signoff
SIGNOFF_PARASITICS := $(SIGNOFF_RESULTS)/$(SIGNOFF_NAME)/parasitics
VIEWS_QA_DIR := $(VIEWS_DIR)/qa
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
export SIGNOFF_PARASITICS VIEWS_DIR

VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEW_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_physical.v
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEWS := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC)

$(STAMPS)/$(VIEW_STAMP)-views.sha: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/views.tcl flow/corners.tcl flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT)

# the extraction is the sign-off command's own, so the views wait for its run
$(SIGNOFF_PARASITICS)/%.spef:
	@echo "no sign-off extraction at $@: run the sign-off command on $(REV) first"; exit 1

$(VIEW_LEF) $(VIEW_NETLISTS) &: $(VIEW_SOURCE)/final.odb $(STAMPS)/$(VIEW_STAMP)-views.sha
	@mkdir -p $(VIEWS_DIR)
	BUILD_DIR=$(VIEW_SOURCE) VIEW=abstract $(call pnr,flow/views.tcl,$(VIEWS_DIR)/abstract.log)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_SOURCE)/final.odb $(SIGNOFF_PARASITICS)/%.spef $(STAMPS)/$(VIEW_STAMP)-views.sha
	@mkdir -p $(VIEWS_DIR)
	BUILD_DIR=$(VIEW_SOURCE) VIEW=liberty VIEW_CORNER=$* $(call pnr,flow/views.tcl,$(VIEWS_DIR)/liberty_$*.log)
	$(call pnr_check,$(VIEWS_DIR)/liberty_$*.log)

$(VIEWS_DIR)/$(TOP)_%.spef: $(SIGNOFF_PARASITICS)/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_SOURCE)/final.odb $(SIGNOFF_PARASITICS)/SS.spef $(STAMPS)/$(VIEW_STAMP)-views.sha
	@mkdir -p $(VIEWS_DIR)
	BUILD_DIR=$(VIEW_SOURCE) VIEW=sdc VIEW_MODE=$* $(call pnr,flow/views.tcl,$(VIEWS_DIR)/sdc_$*.log)
	$(call pnr_check,$(VIEWS_DIR)/sdc_$*.log)

$(VIEW_GDS): $(VIEW_SOURCE)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# checks of the views against the database and each other
$(STAMPS)/$(VIEW_STAMP)-views-qa.sha: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) scripts/views_timing.tcl scripts/check_views.py flow/pin_order.csv

$(VIEWS_QA_DIR)/timing_%.tsv: $(VIEW_SOURCE)/final.odb $(SIGNOFF_PARASITICS)/%.spef $(STAMPS)/$(VIEW_STAMP)-views.sha \
		$(STAMPS)/$(VIEW_STAMP)-views-qa.sha
	@mkdir -p $(VIEWS_QA_DIR)
	BUILD_DIR=$(VIEW_SOURCE) QA_DIR=$(VIEWS_QA_DIR) VIEW_CORNER=$* $(call pnr,scripts/views_timing.tcl,$(VIEWS_QA_DIR)/timing_$*.log)
	$(call pnr_check,$(VIEWS_QA_DIR)/timing_$*.log)

VIEWS_QA_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_QA_DIR)/timing_$(corner).tsv)
check_views = $(PYTHON) scripts/check_views.py --views $(1) --timing $(2) --def $(VIEW_SOURCE)/final.def \
	--pin-order flow/pin_order.csv --revision $(REV)

$(VIEWS_QA_DIR)/passed: $(VIEWS) $(VIEWS_QA_TIMING) $(VIEW_SOURCE)/final.def
	$(call check_views,$(VIEWS_DIR),$(VIEWS_QA_DIR)) | tee $(VIEWS_QA_DIR)/check_views.log
	touch $@

# the check must refuse a copy of the views with one pin a track off, one bus in the wrong bit order, and one
# static timing figure 10 ps away from the model
VIEWS_BAD_DIR := $(VIEWS_DIR)/qa_bad

.PHONY: views views-qa views-qa-fails
views: $(VIEWS)

views-qa: $(VIEWS_QA_DIR)/passed

views-qa-fails: $(VIEWS) $(VIEWS_QA_TIMING)
	rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	cp $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_LIBERTY) $(VIEWS_QA_TIMING) $(VIEWS_BAD_DIR)
	awk '/^  PIN alu_tag\[0\]$$/ {pin = 1} pin && /^ *RECT / {$$2 += 0.036; $$4 += 0.036; pin = 0} 1' \
		$(VIEW_LEF) > $(VIEWS_BAD_DIR)/$(TOP).lef
	awk '/type \("iss_valid"\)/ {bus = 1} bus && /bit_from/ {sub(/3;/, "0;")} bus && /bit_to/ {sub(/0;/, "3;"); bus = 0} 1' \
		$(VIEWS_DIR)/$(TOP)_TT.lib > $(VIEWS_BAD_DIR)/$(TOP)_TT.lib
	awk -F '\t' -v OFS='\t' '$$1 == "setup" && !done {$$4 += 10; done = 1} 1' \
		$(VIEWS_QA_DIR)/timing_FF.tsv > $(VIEWS_BAD_DIR)/timing_FF.tsv
	test $$(diff $(VIEW_LEF) $(VIEWS_BAD_DIR)/$(TOP).lef | grep -c '^>') = 1
	test $$(diff $(VIEWS_DIR)/$(TOP)_TT.lib $(VIEWS_BAD_DIR)/$(TOP)_TT.lib | grep -c '^>') = 2
	test $$(diff $(VIEWS_QA_DIR)/timing_FF.tsv $(VIEWS_BAD_DIR)/timing_FF.tsv | grep -c '^>') = 1
	! $(call check_views,$(VIEWS_BAD_DIR),$(VIEWS_BAD_DIR)) > $(VIEWS_BAD_DIR)/check_views.log
	grep '^FAIL LEF pins as placed: alu_tag\[0\]' $(VIEWS_BAD_DIR)/check_views.log
	grep '^FAIL LEF pins as ordered: alu_tag\[0\]' $(VIEWS_BAD_DIR)/check_views.log
	grep '^FAIL Liberty TT ports: bus iss_valid runs (0, 3)' $(VIEWS_BAD_DIR)/check_views.log
	grep '^FAIL Liberty FF arcs: setup' $(VIEWS_BAD_DIR)/check_views.log
	grep -c '^PASS' $(VIEWS_BAD_DIR)/check_views.log
