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

# pictures of the placed design
$(LAYOUT_PICTURE) $(BUILD_DIR)/macros.png $(BUILD_DIR)/floorplan.png &: $(DETAIL_PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
		</dev/null >$(BUILD_DIR)/picture.log 2>&1 || $(call show_log,$(BUILD_DIR)/picture.log)

# the floorplan picture kept in runs/, cut to 16 colours to stay small
FLOORPLAN_PICTURE := runs/floorplan_$(REV).png

$(FLOORPLAN_PICTURE): $(BUILD_DIR)/floorplan.png
	magick $< -colors 16 -define png:compression-level=9 $@

.PHONY: picture floorplan-picture check-floorplan check-floorplan-fails check-floorplan-strip-fails
picture: $(LAYOUT_PICTURE)

floorplan-picture: $(FLOORPLAN_PICTURE)

check-floorplan: $(DETAIL_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(DETAIL_PLACED_DEF)

# the check must refuse a pin order with two pins exchanged
check-floorplan-fails: $(GLOBAL_PLACED_DEF)
	! $(PYTHON) scripts/check_floorplan.py --pin-order tests/cases/pin_order_swapped.csv >$(BUILD_DIR)/check_floorplan_fails.log
	grep '^FAIL pin sides and order' $(BUILD_DIR)/check_floorplan_fails.log

# the strip check must refuse a copy of the strip DEF with a south and a north pin one M3 track to the east
# of where base has them (36 database units at 1000 a micron)
PIN_MOVED_DEF := $(BUILD_DIR)/pin_moved.def

check-floorplan-strip-fails: $(GLOBAL_PLACED_DEF)
	test $(REV) = strip || { echo "run with REV=strip"; exit 1; }
	awk '/^ *- (alu_tag\[0\]|ld_tag_valid) / {pin = 1} pin && /FIXED/ {$$4 += 36; pin = 0} 1' $< > $(PIN_MOVED_DEF)
	test $$(diff $< $(PIN_MOVED_DEF) | grep -c '^>') = 2
	! $(PYTHON) scripts/check_floorplan.py --def $(PIN_MOVED_DEF) >$(BUILD_DIR)/check_floorplan_strip_fails.log
	grep '^FAIL south and west pins as base: alu_tag\[0\] M3' $(BUILD_DIR)/check_floorplan_strip_fails.log
	grep '^FAIL north pins as base: ld_tag_valid M3' $(BUILD_DIR)/check_floorplan_strip_fails.log

# layout of $(REV) from the clock tree to the routed database, GDS and the reports that sign-off reads
FINAL_LAYOUT_DEF := $(BUILD_DIR)/final.def
FINAL_LAYOUT_GDS := $(BUILD_DIR)/final.gds
FINAL_PICTURE := $(BUILD_DIR)/final_picture/layout.png
CLOCK_SKEW_REPORTS := $(foreach corner,slow fast,$(BUILD_DIR)/final_clock_skew_$(corner).rpt)

$(call stage_stamp,cts): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/cts.tcl flow/report.tcl flow/settings.tcl $(SDC_FUNC)

$(call stage_stamp,hold): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/hold.tcl flow/report.tcl flow/settings.tcl $(SDC_FUNC)

$(call stage_stamp,route): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/route.tcl flow/report.tcl flow/settings.tcl $(SDC_FUNC)

$(call stage_stamp,eco): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/eco.tcl flow/report.tcl flow/settings.tcl $(SDC_FUNC)

$(call stage_stamp,finish): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) flow/finish.tcl flow/report.tcl flow/settings.tcl $(SDC_FUNC)

$(call stage_stamp,gds): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) scripts/merge_gds.py

$(call stage_stamp,clock_skew): FORCE
	@$(PYTHON) scripts/stamp.py $@ --text $(REV) scripts/clock_skew.tcl flow/settings.tcl $(SDC_FUNC)

$(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.def &: $(BUILD_DIR)/detail_place.odb $(call stage_stamp,cts)
	$(call pnr,flow/cts.tcl,$(call stage_log,cts))
	$(call pnr_check,$(call stage_log,cts))
	cat $(BUILD_DIR)/cts.rpt

$(BUILD_DIR)/hold.odb $(BUILD_DIR)/hold.def &: $(BUILD_DIR)/cts.odb $(call stage_stamp,hold)
	$(call pnr,flow/hold.tcl,$(call stage_log,hold))
	$(call pnr_check,$(call stage_log,hold))
	cat $(BUILD_DIR)/hold.rpt

$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.def $(BUILD_DIR)/route.spef &: \
		$(BUILD_DIR)/hold.odb $(call stage_stamp,route)
	$(call pnr,flow/route.tcl,$(call stage_log,route))
	$(call pnr_check,$(call stage_log,route))
	cat $(BUILD_DIR)/global_route.rpt $(BUILD_DIR)/route.rpt

# repairs on the extracted wires, rerouted in place
$(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.def $(BUILD_DIR)/eco.spef &: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef \
		$(call stage_stamp,eco)
	$(call pnr,flow/eco.tcl,$(call stage_log,eco))
	$(call pnr_check,$(call stage_log,eco))
	cat $(BUILD_DIR)/eco.rpt

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: \
		$(BUILD_DIR)/eco.odb $(call stage_stamp,finish)
	$(call pnr,flow/finish.tcl,$(call stage_log,finish))
	$(call pnr_check,$(call stage_log,finish))
	cat $(BUILD_DIR)/final.rpt

# GDS: the cells' own layouts merged into the routed DEF; the pointer table macro has no layout and stays an
# empty cell, which sign-off takes as a black box
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY := fakeregfile_.*

$(FINAL_LAYOUT_GDS): $(FINAL_LAYOUT_DEF) $(call stage_stamp,gds)
	klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd out_file=$@ -rd top=$(TOP) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(GDS_LEFS)' -rd gds_files='$(GDS_CELLS)' \
		-rd allow_empty='$(GDS_EMPTY)' </dev/null >$(BUILD_DIR)/gds.log 2>&1 || $(call show_log,$(BUILD_DIR)/gds.log)
	tail -n 2 $(BUILD_DIR)/gds.log

# mean and spread of the register clock latency against the latency table of the integration notes
clock_latency = $(PYTHON) scripts/check_clock_latency.py --notes $(2) --revision $(REV) \
	--report slow $(1)/final_clock_skew_slow.rpt --report fast $(1)/final_clock_skew_fast.rpt $(3)

define clock_latency_fails
	perl -pe 'if (/^``clk``\s+SS / && !$$done++) { s/(\d+\.\d) ps \(/sprintf("%.1f ps (", $$1 + 10)/ge }' \
		doc/integration.rst > $(1)/clock_notes_shifted.rst
	test $$(diff doc/integration.rst $(1)/clock_notes_shifted.rst | grep -c '^>') = 1
	! $(call clock_latency,$(1),$(1)/clock_notes_shifted.rst) > $(1)/clock_latency_shifted.log
	grep '^FAIL clk SS .*is not within 5 ps' $(1)/clock_latency_shifted.log
	! $(call clock_latency,$(1),doc/integration.rst,--spread-pct 1) > $(1)/clock_latency_spread.log
	grep '^FAIL clk SS .*spread .* is above 10.7' $(1)/clock_latency_spread.log
endef

# clock latency at every register and macro clock pin, one corner a session
$(CLOCK_SKEW_REPORTS) &: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(call stage_stamp,clock_skew)
	for corner in slow fast; do \
		SKEW_CORNER=$$corner $(call pnr,scripts/clock_skew.tcl,$(BUILD_DIR)/clock_skew_$$corner.log); \
	done
	head -n 9 $(CLOCK_SKEW_REPORTS)

.PHONY: clock-skew clock-skew-fails
clock-skew: $(CLOCK_SKEW_REPORTS)
	$(call clock_latency,$(BUILD_DIR),doc/integration.rst)

# the check must fail on a copy of the notes whose clk latency at SS is 10 ps later, and on a spread limit that
# the tree cannot meet
clock-skew-fails: $(CLOCK_SKEW_REPORTS)
	$(call clock_latency_fails,$(BUILD_DIR))

# picture of the routed design
# the picture script reads detail_place.def in its build folder, so a folder of its own links the final DEF
# under that name
$(FINAL_PICTURE): $(FINAL_LAYOUT_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	ln -sf ../final.def $(@D)/detail_place.def
	BUILD_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
		</dev/null >$(@D)/picture.log 2>&1 || $(call show_log,$(@D)/picture.log)

LAYOUT_RESULTS := $(FINAL_LAYOUT_DEF) $(FINAL_LAYOUT_GDS) $(CLOCK_SKEW_REPORTS) $(FINAL_PICTURE)
