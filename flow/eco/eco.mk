# Release 1.2: the line polarity bit, as an ECO on release 1.1's routed partition
#
# Release 1.1's sources, scripts and databases stay as they are. The patch in eco/ is applied to a
# copy of the model, RTL and benches under build/eco/src, and the ECO's own stages work in
# build/eco.

ECO_PATCH := eco/line_invert.patch
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CH_BUILD := $(ECO_BUILD)/prx_channel
ECO_CH_REPORTS := $(ECO_CH_BUILD)/reports
ECO_CH_LOGS := $(ECO_CH_BUILD)/logs

# Patched copy
# The copy holds every file of the folders that the patch may touch, so that benches and checks
# can take it in place of the release's own.
ECO_SRC_DIRS := rtl model tests tb
ECO_SRC_FILES := $(shell git ls-files $(ECO_SRC_DIRS) 2>/dev/null || find $(ECO_SRC_DIRS) -type f)
$(eval $(call content_stamp,$(ECO_BUILD)/src.stamp,$(ECO_PATCH) $(ECO_SRC_FILES),))

$(ECO_SRC)/applied: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_SRC_FILES) | tar -xf - -C $(ECO_SRC)
	patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO_SRC) < $(ECO_PATCH)
	@! find $(ECO_SRC) -name '*.rej' | grep -q .
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# Patched partition RTL, file for file as release 1.1's
ECO_CHANNEL_RTL := $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(CHANNEL_RTL))

# Synthesis of the patched copy with the release's synthesis script and settings
$(eval $(call content_stamp,$(ECO_CH_BUILD)/1_synth.stamp,$(ECO_PATCH) $(CHANNEL_RTL) $(SDC_FILE) tools/synth.tcl tools/tools.mk,\
  THREADS=$(THREADS) FFE_TAPS=$(FFE_TAPS) LIBS=$(SLOW_LIB_FILES) DONT_USE=$(DONT_USE_CELLS)))

$(ECO_CH_BUILD)/1_synth.v: $(ECO_CH_BUILD)/1_synth.stamp $(ECO_SRC)/applied
	@mkdir -p $(ECO_CH_LOGS) $(ECO_CH_REPORTS)/synth
	DESIGN=$(DESIGN) SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO_CH_REPORTS)/synth SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
	  SYNTH_PARAMETERS="$(if $(FFE_TAPS),FFE_TAPS=$(FFE_TAPS))" SYNTH_INCLUDE_DIRS="$(ECO_SRC)/rtl" \
	  SYNTH_RTL_FILES="$(ECO_CHANNEL_RTL)" SYNTH_SDC=$(SDC_FILE) \
	  $(SYNTH) > $(ECO_CH_LOGS)/1_synth.log 2>&1
	@$(call check_log,$(ECO_CH_LOGS)/1_synth.log)

.PHONY: eco-synth
eco-synth: $(ECO_CH_BUILD)/1_synth.v $(ECO_CH_BUILD)/synth/$(DESIGN).v

# The sign-off configuration reads the netlist under this name
$(ECO_CH_BUILD)/synth/$(DESIGN).v: $(ECO_CH_BUILD)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Top
# The top's database is release 1.1's. Only its GDS is merged again, with the ECO's partition GDS
# in each of the eight instances; the abstract is release 1.1's, which the ECO keeps.
ECO_TOP_BUILD := $(ECO_BUILD)/prx_top
ECO_CH_GDS := $(ECO_CH_BUILD)/6_final.gds

.PHONY: eco-top-gds
eco-top-gds: $(ECO_TOP_BUILD)/6_final.gds

$(ECO_TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_SCRIPTS)/gds.py $(TOP_PARTITION_LEF) $(ECO_CH_GDS) $(TOP_GDS_CELLS)
	@mkdir -p $(@D)/logs
	$(TOP_PYTHON) $(TOP_SCRIPTS)/gds.py --def $< --tech $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)) --cells $(TOP_GDS_CELLS) \
	  --partition prx_channel $(ECO_CH_GDS) --out $@ > $(@D)/logs/6_gds.log 2>&1 || { tail $(@D)/logs/6_gds.log; rm -f $@; exit 1; }
	@grep -E '^(merged|wrote)' $(@D)/logs/6_gds.log

# Change points and patch
# The routed database is compared as a netlist written from it, with scan_en held at 0 so that
# its scan flops act as the synthesized flops.
ECO_START_DB := $(CH_BUILD)/5_2_route.odb
ECO_PATCH_TCL := $(ECO_CH_BUILD)/eco_patch.tcl
ECO_DIFF_REPORT := $(ECO_CH_REPORTS)/eco_diff.rpt
# 16,384 patterns once gave a patch that missed one read-back decode of CTRL on rare addresses
# and passed its own check; 65,536 found the fault with every seed tried.
ECO_PATTERNS := 65536
ECO_SEED := 1

.PHONY: eco-diff
eco-diff: $(ECO_PATCH_TCL)

$(eval $(call content_stamp,$(ECO_CH_BUILD)/5_2_route_netlist.stamp,$(CH_BUILD)/5_2_route.def flow/eco/routed_netlist.tcl tools/tools.mk,))

$(ECO_CH_BUILD)/5_2_route.v: $(ECO_CH_BUILD)/5_2_route_netlist.stamp
	@mkdir -p $(ECO_CH_LOGS)
	ECO_START_DB=$(ECO_START_DB) ECO_NETLIST_OUT=$@ \
	  $(call layout,flow/eco/routed_netlist.tcl,$(ECO_CH_LOGS)/5_2_route_netlist.log) > /dev/null
	@$(call check_log,$(ECO_CH_LOGS)/5_2_route_netlist.log)

$(eval $(call content_stamp,$(ECO_CH_BUILD)/eco_diff.stamp,$(CH_BUILD)/1_synth.v $(ECO_CH_BUILD)/1_synth.v \
  $(ECO_CH_BUILD)/5_2_route.v flow/eco/netlist_diff.py,LIBS=$(SLOW_LIB_FILES) PATTERNS=$(ECO_PATTERNS) SEED=$(ECO_SEED)))

$(ECO_PATCH_TCL) $(ECO_DIFF_REPORT) &: $(ECO_CH_BUILD)/eco_diff.stamp
	@mkdir -p $(ECO_CH_REPORTS)
	python3 flow/eco/netlist_diff.py --libs "$(SLOW_LIB_FILES)" --release $(CH_BUILD)/1_synth.v \
	  --eco $(ECO_CH_BUILD)/1_synth.v --routed $(ECO_CH_BUILD)/5_2_route.v --hold scan_en=0 \
	  --patterns $(ECO_PATTERNS) --seed $(ECO_SEED) --patch $(ECO_PATCH_TCL) --report $(ECO_DIFF_REPORT) \
	  > $(ECO_CH_LOGS)/eco_diff.log 2>&1 || { tail -20 $(ECO_CH_LOGS)/eco_diff.log; rm -f $(ECO_PATCH_TCL); exit 1; }
	@grep -E '^(change points|Cells added|Cells removed|Loads moved|netlist diff)' $(ECO_DIFF_REPORT)

# ECO layout: the patch on the detailed-routed database, placement, routing and repair
# The router's thread count is fixed, since its result depends on it.
ECO_ROUTE_THREADS := 8
export ECO_ROUTE_THREADS

.PHONY: eco-route
eco-route: $(ECO_CH_BUILD)/5_3_eco.odb

$(eval $(call content_stamp,$(ECO_CH_BUILD)/5_3_eco.stamp,$(CH_BUILD)/5_2_route.def $(ECO_PATCH_TCL) flow/eco/eco.tcl $(ROUTED_REPAIR_HOOK) \
  $(CH_ROUTE_COMMON),CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER) ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) \
  SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
  ROUTING=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) $(CH_CORNER_SETTINGS)))

$(ECO_CH_BUILD)/5_3_eco.odb $(ECO_CH_BUILD)/5_3_eco.def &: $(ECO_CH_BUILD)/5_3_eco.stamp
	CH_BUILD=$(ECO_CH_BUILD) CH_REPORTS=$(ECO_CH_REPORTS) ECO_START_DB=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH_TCL) \
	  $(call layout,flow/eco/eco.tcl,$(ECO_CH_LOGS)/5_3_eco.log) > /dev/null
	@$(call check_log,$(ECO_CH_LOGS)/5_3_eco.log)

# Size of the change against the release's routed database, for the sign-off configuration
.PHONY: eco-changes
eco-changes: $(ECO_CH_REPORTS)/eco_changes.rpt

$(ECO_CH_REPORTS)/eco_changes.rpt $(ECO_CH_REPORTS)/eco_added_cells.txt &: $(CH_BUILD)/5_2_route.def \
  $(ECO_CH_BUILD)/5_3_eco.def flow/eco/eco_changes.py
	python3 flow/eco/eco_changes.py $(CH_BUILD)/5_2_route.def $(ECO_CH_BUILD)/5_3_eco.def \
	  --report $(ECO_CH_REPORTS)/eco_changes.rpt --added-list $(ECO_CH_REPORTS)/eco_added_cells.txt

# Fill and the final database, netlist and timing
.PHONY: eco-final
eco-final: $(ECO_CH_BUILD)/6_final.odb

$(eval $(call content_stamp,$(ECO_CH_BUILD)/6_final.stamp,$(ECO_CH_BUILD)/5_3_eco.def flow/eco/final.tcl $(CH_ROUTE_COMMON),\
  FILL_CELLS=$(FILL_CELLS) $(CH_CORNER_SETTINGS)))

$(ECO_CH_BUILD)/6_final.odb $(ECO_CH_BUILD)/6_final.def $(ECO_CH_BUILD)/6_final.v &: $(ECO_CH_BUILD)/6_final.stamp
	CH_BUILD=$(ECO_CH_BUILD) CH_REPORTS=$(ECO_CH_REPORTS) $(call layout,flow/eco/final.tcl,$(ECO_CH_LOGS)/6_final.log) > /dev/null
	@$(call check_log,$(ECO_CH_LOGS)/6_final.log)
	@cat $(ECO_CH_REPORTS)/6_final_summary.rpt

# Parasitics at the hand-off's corners, one session a corner
.PHONY: eco-spef
eco-spef: $(foreach corner,$(VIEW_CORNERS),$(ECO_CH_BUILD)/6_final_$(corner).spef)

# $(call eco_spef,CORNER)
define eco_spef
$(eval $(call content_stamp,$(ECO_CH_BUILD)/spef_$(1).stamp,$(ECO_CH_BUILD)/6_final.def flow/view_spef.tcl tools/tools.mk,\
  LIBS=$(view_libs.prx_channel.$(1)) RULES=$(VIEW_RULES)))

$(ECO_CH_BUILD)/6_final_$(1).spef: $(ECO_CH_BUILD)/spef_$(1).stamp
	VIEW_DB=$(ECO_CH_BUILD)/6_final.odb VIEW_LIBS="$(view_libs.prx_channel.$(1))" VIEW_RULES=$(VIEW_RULES) VIEW_OUT=$$@ \
	  $$(call layout,flow/view_spef.tcl,$(ECO_CH_LOGS)/spef_$(1).log) > /dev/null
	@$$(call check_log,$(ECO_CH_LOGS)/spef_$(1).log)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_spef,$(corner))))

# GDS
.PHONY: eco-gds
eco-gds: $(ECO_CH_BUILD)/6_final.gds

$(ECO_CH_BUILD)/6_final.gds: $(ECO_CH_BUILD)/6_final.def $(CH_SCRIPTS)/gds.py $(CH_GDS_CELLS)
	klayout -zz -rd def_file=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd cells="$(CH_GDS_CELLS)" -rd allow_empty="$(CH_GDS_EMPTY)" \
	  -r $(CH_SCRIPTS)/gds.py > $(ECO_CH_LOGS)/6_gds.log 2>&1 || { tail $(ECO_CH_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@grep -E '^(empty cell|wrote)' $(ECO_CH_LOGS)/6_gds.log

# Views for the top. The abstract must be the release's, since the top keeps the release's
# database; only its header line may differ.
ECO_CH_VIEWS := $(ECO_CH_BUILD)/views
ECO_CH_VIEW_FILES := $(ECO_CH_VIEWS)/prx_channel.lef $(foreach corner,slow fast typical,$(ECO_CH_VIEWS)/prx_channel_$(corner).lib)

.PHONY: eco-views
eco-views: $(ECO_CH_VIEW_FILES) $(ECO_CH_REPORTS)/eco_lef_check.rpt

$(eval $(call content_stamp,$(ECO_CH_VIEWS)/lef.stamp,$(ECO_CH_BUILD)/6_final.def $(CH_SCRIPTS)/view_lef.tcl tools/tools.mk,))

$(ECO_CH_VIEWS)/prx_channel.lef: $(ECO_CH_VIEWS)/lef.stamp
	CH_BUILD=$(ECO_CH_BUILD) VIEW_OUT=$@ $(call layout,$(CH_SCRIPTS)/view_lef.tcl,$(ECO_CH_LOGS)/view_lef.log) > /dev/null
	@$(call check_log,$(ECO_CH_LOGS)/view_lef.log)

# $(call eco_lef_check,RELEASE LEF,ECO LEF,REPORT)
define eco_lef_check
grep -v '^#' $(1) > $(3).release; grep -v '^#' $(2) > $(3).eco; \
if diff $(3).release $(3).eco > $(3).new; then \
  echo "LEF PASS: $(2) equals $(1) but for its header" | tee -a $(3).new; mv $(3).new $(3); status=0; \
else head -20 $(3).new; echo "LEF FAIL: $(2) differs from $(1)"; rm -f $(3).new; status=1; fi; \
rm -f $(3).release $(3).eco; exit $$status
endef

$(ECO_CH_REPORTS)/eco_lef_check.rpt: $(ECO_CH_VIEWS)/prx_channel.lef $(CH_VIEWS)/prx_channel.lef
	@$(call eco_lef_check,$(CH_VIEWS)/prx_channel.lef,$<,$@)

$(ECO_CH_VIEWS)/prx_channel_model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# $(call eco_view_model,CORNER,LIBRARY FILES)
define eco_view_model
$(eval $(call content_stamp,$(ECO_CH_VIEWS)/model_$(1).stamp,$(ECO_CH_BUILD)/6_final.def $(ECO_CH_VIEWS)/prx_channel_model.sdc \
  $(CH_SCRIPTS)/view_model.tcl tools/tools.mk,LIBS=$(2)))

$(ECO_CH_VIEWS)/prx_channel_$(1).lib: $(ECO_CH_VIEWS)/model_$(1).stamp
	CH_BUILD=$(ECO_CH_BUILD) VIEW_OUT=$$@ VIEW_CORNER=$(1) VIEW_SDC=$(ECO_CH_VIEWS)/prx_channel_model.sdc VIEW_LIBS="$(2)" \
	  $$(call layout,$(CH_SCRIPTS)/view_model.tcl,$(ECO_CH_LOGS)/view_model_$(1).log) > /dev/null
	@$$(call check_log,$(ECO_CH_LOGS)/view_model_$(1).log)
endef
$(eval $(call eco_view_model,slow,$(SLOW_LIB_FILES)))
$(eval $(call eco_view_model,fast,$(FAST_LIB_FILES)))
$(eval $(call eco_view_model,typical,$(TYPICAL_LIB_FILES)))

# Picture of the ECO's area, the added cells outlined in red
.PHONY: eco-picture
eco-picture: $(ECO_CH_BUILD)/eco_area.png

$(ECO_CH_BUILD)/eco_area.png: $(ECO_CH_BUILD)/6_final.def $(ECO_CH_REPORTS)/eco_added_cells.txt flow/eco/picture.tcl
	PICTURE_DEF=$< PICTURE_CELLS=$(ECO_CH_REPORTS)/eco_added_cells.txt PICTURE_PNG=$(ECO_CH_BUILD)/eco_area_cells.png \
	  PICTURE_BOXES=$(ECO_CH_BUILD)/eco_area_boxes.txt PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/eco/picture.tcl > $(ECO_CH_LOGS)/eco_picture.log 2>&1
	@$(call check_log,$(ECO_CH_LOGS)/eco_picture.log)
	convert $(ECO_CH_BUILD)/eco_area_cells.png -fill none -stroke red -strokewidth 3 -draw "$$(cat $(ECO_CH_BUILD)/eco_area_boxes.txt)" $@
	@grep '^picture:' $(ECO_CH_LOGS)/eco_picture.log

# Worst endpoints at SS (setup) and FF (hold), the release's final database against the ECO's,
# with the same script for both
ECO_PATHS_COUNT := 200

.PHONY: eco-paths
eco-paths: $(ECO_CH_REPORTS)/eco_paths.rpt

$(ECO_CH_REPORTS)/eco_paths.rpt: $(CH_BUILD)/6_final.def $(ECO_CH_BUILD)/6_final.def flow/eco/paths.tcl flow/eco/compare_paths.py
	PATHS_DB=$(CH_BUILD)/6_final.odb PATHS_COUNT=$(ECO_PATHS_COUNT) PATHS_OUT=$(ECO_CH_REPORTS)/release_paths \
	  $(call layout,flow/eco/paths.tcl,$(ECO_CH_LOGS)/release_paths.log) > /dev/null
	@$(call check_log,$(ECO_CH_LOGS)/release_paths.log)
	PATHS_DB=$(ECO_CH_BUILD)/6_final.odb PATHS_COUNT=$(ECO_PATHS_COUNT) PATHS_OUT=$(ECO_CH_REPORTS)/eco_paths \
	  $(call layout,flow/eco/paths.tcl,$(ECO_CH_LOGS)/eco_paths.log) > /dev/null
	@$(call check_log,$(ECO_CH_LOGS)/eco_paths.log)
	python3 flow/eco/compare_paths.py --release $(ECO_CH_REPORTS)/release_paths --eco $(ECO_CH_REPORTS)/eco_paths > $@.new
	@mv $@.new $@; cat $@

# Bad inputs: a routed netlist with one XOR turned into an XNOR must fail the netlist comparison,
# and an abstract with one pin shape moved must fail the LEF check
ECO_TEST := $(ECO_CH_BUILD)/test

.PHONY: eco-check-test
eco-check-test: $(ECO_CH_BUILD)/5_2_route.v $(ECO_CH_VIEWS)/prx_channel.lef
	@mkdir -p $(ECO_TEST)
	sed '0,/^ XOR2x2_ASAP7_75t_L /s//XNOR2x2_ASAP7_75t_L /' $(ECO_CH_BUILD)/5_2_route.v > $(ECO_TEST)/5_2_route_xnor.v
	! cmp -s $(ECO_CH_BUILD)/5_2_route.v $(ECO_TEST)/5_2_route_xnor.v
	@! python3 flow/eco/netlist_diff.py --libs "$(SLOW_LIB_FILES)" --release $(CH_BUILD)/1_synth.v \
	  --eco $(ECO_CH_BUILD)/1_synth.v --routed $(ECO_TEST)/5_2_route_xnor.v --hold scan_en=0 \
	  --patterns $(ECO_PATTERNS) --seed $(ECO_SEED) --patch $(ECO_TEST)/eco_patch.tcl --report $(ECO_TEST)/eco_diff.rpt \
	  > $(ECO_TEST)/eco_diff.log 2>&1 || { echo "eco-check-test: the netlist with an XNOR passed"; exit 1; }
	@grep -E 'points differ|netlist diff: FAIL' $(ECO_TEST)/eco_diff.rpt
	awk '!done && /^ *RECT / {$$2 = $$2 + 0.1; done = 1} {print}' $(ECO_CH_VIEWS)/prx_channel.lef > $(ECO_TEST)/prx_channel_moved.lef
	@! cmp -s $(ECO_CH_VIEWS)/prx_channel.lef $(ECO_TEST)/prx_channel_moved.lef
	@! ( $(call eco_lef_check,$(CH_VIEWS)/prx_channel.lef,$(ECO_TEST)/prx_channel_moved.lef,$(ECO_TEST)/lef_check.rpt) ) \
	  || { echo "eco-check-test: the moved pin passed"; exit 1; }
	@echo "eco-check-test: both bad inputs fail, as they must"

# Run record copy of the ECO's area, in 16 colours to keep it small
runs/prx_channel_eco_area.png: $(ECO_CH_BUILD)/eco_area.png
	convert $< -resize 50% -colors 16 -set comment "Generated by make runs/prx_channel_eco_area.png (flow/eco/picture.tcl)" PNG8:$@
