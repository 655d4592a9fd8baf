# Channel partition stages

include flow/channel/config.mk

CH_LOGS := $(CH_BUILD)/logs
CH_REPORTS := $(CH_BUILD)/reports
CH_SCRIPTS := flow/channel
CH_COMMON := $(CH_SCRIPTS)/load.tcl $(SDC_FILE) tools/tools.mk
# Settings that every layout stage reads
CH_LAYOUT_SETTINGS = THREADS=$(THREADS) LIBS=$(SLOW_LIB_FILES) LEFS=$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
  DONT_USE=$(LAYOUT_DONT_USE) ROUTING=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

.PHONY: channel channel-synth channel-floorplan channel-scan channel-place channel-check channel-picture
channel: channel-synth channel-place channel-check channel-picture
channel-synth: $(CH_BUILD)/1_synth.v $(CH_BUILD)/synth/$(DESIGN).v
channel-floorplan: $(CH_BUILD)/2_floorplan.odb
channel-scan: $(CH_BUILD)/3_1_scan.odb
channel-place: $(CH_BUILD)/3_place.odb

export CH_BUILD CH_REPORTS SDC_FILE TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIB_FILES

# Synthesis
$(eval $(call content_stamp,$(CH_BUILD)/1_synth.stamp,$(CHANNEL_RTL) $(SDC_FILE) tools/synth.tcl tools/tools.mk,\
  THREADS=$(THREADS) FFE_TAPS=$(FFE_TAPS) LIBS=$(SLOW_LIB_FILES) DONT_USE=$(DONT_USE_CELLS)))

$(CH_BUILD)/1_synth.v: $(CH_BUILD)/1_synth.stamp
	@mkdir -p $(CH_LOGS) $(CH_REPORTS)/synth
	DESIGN=$(DESIGN) SYNTH_OUT=$@ SYNTH_REPORTS=$(CH_REPORTS)/synth SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	  SYNTH_PARAMETERS="$(if $(FFE_TAPS),FFE_TAPS=$(FFE_TAPS))" SYNTH_INCLUDE_DIRS="$(RTL_DIR)" SYNTH_RTL_FILES="$(CHANNEL_RTL)" \
	  SYNTH_SDC=$(SDC_FILE) \
	  $(SYNTH) > $(CH_LOGS)/1_synth.log 2>&1
	@$(call check_log,$(CH_LOGS)/1_synth.log)

# The sign-off configuration reads the netlist under this name
$(CH_BUILD)/synth/$(DESIGN).v: $(CH_BUILD)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Floorplan: outline, macros, pins, taps, power grid and scan flops
CH_FLOORPLAN_SCRIPTS := $(addprefix $(CH_SCRIPTS)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
$(eval $(call content_stamp,$(CH_BUILD)/2_floorplan.stamp,$(CH_BUILD)/1_synth.v $(CH_FLOORPLAN_SCRIPTS) $(CH_COMMON),\
  CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT_RATIO=$(CORE_ASPECT_RATIO) TREE_ALLOWANCE=$(TREE_ALLOWANCE) \
  CORE_MARGIN=$(CORE_MARGIN) FROZEN_SITES=$(FROZEN_SITES) FROZEN_ROWS=$(FROZEN_ROWS) TAP_CELL_NAME=$(TAP_CELL_NAME) \
  MACRO_HALO=$(MACRO_HALO) LOG_OFFSET=$(LOG_OFFSET) IO_PIN_LAYER=$(IO_PIN_LAYER) \
  $(CH_LAYOUT_SETTINGS)))

$(CH_BUILD)/2_floorplan.odb $(CH_BUILD)/2_floorplan.def &: $(CH_BUILD)/2_floorplan.stamp
	@mkdir -p $(CH_LOGS) $(CH_REPORTS)
	$(call layout,$(CH_SCRIPTS)/floorplan.tcl,$(CH_LOGS)/2_floorplan.log) > /dev/null
	@$(call check_log,$(CH_LOGS)/2_floorplan.log)

# First placement and scan chain stitching
$(eval $(call content_stamp,$(CH_BUILD)/3_1_scan.stamp,$(CH_BUILD)/2_floorplan.def $(CH_SCRIPTS)/scan_stitch.tcl $(CH_COMMON),\
  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_SYNC_FIRST_STAGE=$(SCAN_SYNC_FIRST_STAGE) PLACE_DENSITY=$(PLACE_DENSITY) $(CH_LAYOUT_SETTINGS)))

$(CH_BUILD)/3_1_scan.odb $(CH_BUILD)/3_1_scan.def &: $(CH_BUILD)/3_1_scan.stamp
	$(call layout,$(CH_SCRIPTS)/scan_stitch.tcl,$(CH_LOGS)/3_1_scan.log) > /dev/null
	@$(call check_log,$(CH_LOGS)/3_1_scan.log)

# Timing-driven placement and repair
$(eval $(call content_stamp,$(CH_BUILD)/3_place.stamp,$(CH_BUILD)/3_1_scan.def $(CH_SCRIPTS)/place.tcl $(CH_COMMON),\
  PLACE_DENSITY=$(PLACE_DENSITY) SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) $(CH_LAYOUT_SETTINGS)))

$(CH_BUILD)/3_place.odb $(CH_BUILD)/3_place.def &: $(CH_BUILD)/3_place.stamp
	$(call layout,$(CH_SCRIPTS)/place.tcl,$(CH_LOGS)/3_place.log) > /dev/null
	@$(call check_log,$(CH_LOGS)/3_place.log)

# Floorplan and scan targets
CH_CHECK = python3 flow/check_partition.py --settings flow/channel/config.mk \
  $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS))

$(CH_REPORTS)/2_floorplan_check.rpt: $(CH_BUILD)/2_floorplan.def flow/check_partition.py flow/channel/config.mk
	$(CH_CHECK) --def $< --stage floorplan > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; tail -1 $@

$(CH_REPORTS)/3_1_scan_check.rpt: $(CH_BUILD)/3_1_scan.def flow/check_partition.py flow/channel/config.mk
	$(CH_CHECK) --def $< --stage scan > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; tail -1 $@

$(CH_REPORTS)/3_place_check.rpt: $(CH_BUILD)/3_place.def flow/check_partition.py flow/channel/config.mk
	$(CH_CHECK) --def $< --stage placed > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; tail -1 $@

channel-check: $(CH_REPORTS)/2_floorplan_check.rpt $(CH_REPORTS)/3_1_scan_check.rpt $(CH_REPORTS)/3_place_check.rpt

.PHONY: channel-check-test
channel-check-test:
	python3 tests/test_check_partition.py

# Picture of the placed partition
$(CH_BUILD)/3_place.png: $(CH_BUILD)/3_place.def $(CH_SCRIPTS)/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(CH_SCRIPTS)/picture.tcl > $(CH_LOGS)/3_place_picture.log 2>&1

channel-picture: $(CH_BUILD)/3_place.png

# Run record copy, in 8 colours to keep it small
runs/prx_channel_placed.png: $(CH_BUILD)/3_place.png
	convert $< -colors 8 PNG8:$@

# Clean export of a commit's RTL, for runs that must not see work in progress
# make channel-export COMMIT=abc1234, then make channel RTL_DIR=build/prx_channel/src/abc1234/rtl
.PHONY: channel-export
channel-export:
	@test -n "$(COMMIT)" || { echo "COMMIT is not set"; exit 1; }
	rm -rf $(CH_BUILD)/src/$(COMMIT) && mkdir -p $(CH_BUILD)/src/$(COMMIT)
	git archive $(COMMIT) rtl | tar -x -C $(CH_BUILD)/src/$(COMMIT)
