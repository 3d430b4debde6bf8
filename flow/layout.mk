# layout of $(REV) through detailed placement, one database a stage

# strip is laid out from the scan-stitched netlist of base, unchanged
LAYOUT_NETLIST := $(if $(filter strip,$(REV)),$(BUILD)/base/scan_stitch.v,$(NETLIST))

ifeq ($(REV),strip)
$(LAYOUT_NETLIST): FORCE
	$(MAKE) --no-print-directory REV=base $@
endif

GLOBAL_PLACED_DEF := $(BUILD_DIR)/scan_stitch.def
GLOBAL_PLACED_NETLIST := $(BUILD_DIR)/scan_stitch.v
DETAIL_PLACED_DEF := $(BUILD_DIR)/detail_place.def
LAYOUT_PICTURE := $(BUILD_DIR)/layout.png

stage_stamp = $(STAMPS)/$(REV)-$(1).sha
stage_log = $(BUILD_DIR)/$(1).log

# pin order, generated from the interface lists
$(STAMPS)/pin_order.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ doc/interface.rst rtl/$(TOP).sv flow/settings.tcl scripts/pin_order.py

flow/pin_order.csv: $(STAMPS)/pin_order.sha
	$(PYTHON) scripts/pin_order.py

# content stamps of each stage's own inputs
$(call stage_stamp,floorplan): FORCE | $(LAYOUT_NETLIST)
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/floorplan.tcl flow/settings.tcl $(LAYOUT_NETLIST) $(SDC_FUNC)

$(call stage_stamp,pins): FORCE | flow/pin_order.csv
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/pins.tcl flow/settings.tcl flow/pin_order.csv

$(call stage_stamp,macros): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/macros.tcl flow/settings.tcl

$(call stage_stamp,pdn): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/pdn.tcl flow/settings.tcl

$(call stage_stamp,scan_swap): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/scan_swap.tcl flow/settings.tcl

$(call stage_stamp,place): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/place.tcl flow/settings.tcl $(SDC_FUNC)

$(call stage_stamp,scan_stitch): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/scan_stitch.tcl flow/settings.tcl $(SDC_FUNC)

$(call stage_stamp,detail_place): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/detail_place.tcl flow/settings.tcl $(SDC_FUNC)

# stages
$(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/floorplan.def &: $(call stage_stamp,floorplan)
	@mkdir -p $(@D)
	NETLIST=$(LAYOUT_NETLIST) $(call pnr,flow/floorplan.tcl,$(call stage_log,floorplan))
	$(call pnr_check,$(call stage_log,floorplan))

$(BUILD_DIR)/pins.odb $(BUILD_DIR)/pins.def &: $(BUILD_DIR)/floorplan.odb $(call stage_stamp,pins)
	$(call pnr,flow/pins.tcl,$(call stage_log,pins))

$(BUILD_DIR)/macros.odb $(BUILD_DIR)/macros.def &: $(BUILD_DIR)/pins.odb $(call stage_stamp,macros)
	$(call pnr,flow/macros.tcl,$(call stage_log,macros))

$(BUILD_DIR)/pdn.odb $(BUILD_DIR)/pdn.def &: $(BUILD_DIR)/macros.odb $(call stage_stamp,pdn)
	$(call pnr,flow/pdn.tcl,$(call stage_log,pdn))
	$(call pnr_check,$(call stage_log,pdn))

$(BUILD_DIR)/scan_swap.odb $(BUILD_DIR)/scan_swap.def &: $(BUILD_DIR)/pdn.odb $(call stage_stamp,scan_swap)
	$(call pnr,flow/scan_swap.tcl,$(call stage_log,scan_swap))

$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def &: $(BUILD_DIR)/scan_swap.odb $(call stage_stamp,place)
	$(call pnr,flow/place.tcl,$(call stage_log,place))
	$(call pnr_check,$(call stage_log,place))

$(BUILD_DIR)/scan_stitch.odb $(BUILD_DIR)/scan_stitch.def $(BUILD_DIR)/scan_stitch.v $(BUILD_DIR)/scan_chains.rpt &: \
		$(BUILD_DIR)/place.odb $(call stage_stamp,scan_stitch)
	$(call pnr,flow/scan_stitch.tcl,$(call stage_log,scan_stitch))
	$(call pnr_check,$(call stage_log,scan_stitch))

$(BUILD_DIR)/detail_place.odb $(BUILD_DIR)/detail_place.def $(BUILD_DIR)/detail_place.v &: \
		$(BUILD_DIR)/scan_stitch.odb $(call stage_stamp,detail_place)
	$(call pnr,flow/detail_place.tcl,$(call stage_log,detail_place))
	$(call pnr_check,$(call stage_log,detail_place))
	cat $(BUILD_DIR)/detail_place.rpt

# picture of the placed design
$(LAYOUT_PICTURE) $(BUILD_DIR)/macros.png &: $(DETAIL_PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
		</dev/null >$(BUILD_DIR)/picture.log 2>&1 || $(call show_log,$(BUILD_DIR)/picture.log)

.PHONY: picture check-floorplan check-floorplan-fails
picture: $(LAYOUT_PICTURE)

check-floorplan: $(DETAIL_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(DETAIL_PLACED_DEF)

# the check must refuse a pin order with two pins exchanged
check-floorplan-fails: $(GLOBAL_PLACED_DEF)
	! $(PYTHON) scripts/check_floorplan.py --pin-order tests/cases/pin_order_swapped.csv >$(BUILD_DIR)/check_floorplan_fails.log
	grep '^FAIL pin sides and order' $(BUILD_DIR)/check_floorplan_fails.log
