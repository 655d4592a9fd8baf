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
