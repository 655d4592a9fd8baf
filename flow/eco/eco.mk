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
ECO_PATTERNS := 16384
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
