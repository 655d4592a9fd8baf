# Channel partition stages from the placed database to GDS and the top's views

# Libraries
# The fast corner has the slow one's cells; the SRAMs have one view for every corner.
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LVT_LIBS) $(SLVT_LIBS)) $(MACRO_LIBS)
TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(LVT_LIBS) $(SLVT_LIBS)) $(MACRO_LIBS)

# Clock tree
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Port registers must lie within 30 ps of the mean arrival, so the tree gets less
CTS_MAX_SKEW := 20
# Each SRAM's own leaf buffer: its 25 fF clock pin at under 60 ps of slew
CTS_SRAM_BUFFER := BUFx12f_ASAP7_75t_L
# Hold at the partition reads up to 6 ps better than in flat timing with the top
HOLD_SLACK_MARGIN := 10

export FAST_LIB_FILES CTS_BUFFERS CTS_MAX_SKEW CTS_SRAM_BUFFER HOLD_SLACK_MARGIN

CH_ROUTE_COMMON := $(CH_SCRIPTS)/corners.tcl $(CH_SCRIPTS)/timing_summary.tcl $(SDC_FILE) tools/tools.mk
CH_CORNER_SETTINGS = THREADS=$(THREADS) SLOW=$(SLOW_LIB_FILES) FAST=$(FAST_LIB_FILES) DONT_USE=$(LAYOUT_DONT_USE)

.PHONY: channel-cts channel-route channel-gds channel-views
channel-cts: $(CH_BUILD)/4_cts.odb

# Clock tree and repair
$(eval $(call content_stamp,$(CH_BUILD)/4_cts.stamp,$(CH_BUILD)/3_place.def $(CH_SCRIPTS)/cts.tcl $(CH_ROUTE_COMMON),\
  CTS_BUFFERS=$(CTS_BUFFERS) CTS_MAX_SKEW=$(CTS_MAX_SKEW) CTS_SRAM_BUFFER=$(CTS_SRAM_BUFFER) SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
  HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) $(CH_CORNER_SETTINGS)))

$(CH_BUILD)/4_cts.odb $(CH_BUILD)/4_cts.def &: $(CH_BUILD)/4_cts.stamp
	$(call layout,$(CH_SCRIPTS)/cts.tcl,$(CH_LOGS)/4_cts.log) > /dev/null
	@$(call check_log,$(CH_LOGS)/4_cts.log)

# Routing
CLOCK_MIN_LAYER := M4
# Global route keeps a quarter of every layer free for the detailed router, as the placement probe did
ROUTING_ADJUSTMENT := 0.25
# Worst slack, either check and corner, at which detailed routing may start (ps)
ROUTE_SLACK_FLOOR := 15
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

export CLOCK_MIN_LAYER ROUTING_ADJUSTMENT ROUTE_SLACK_FLOOR FILL_CELLS

channel-route: $(CH_BUILD)/6_final.odb

$(eval $(call content_stamp,$(CH_BUILD)/6_final.stamp,$(CH_BUILD)/4_cts.def $(CH_SCRIPTS)/route.tcl $(CH_ROUTE_COMMON),\
  CLOCK_MIN_LAYER=$(CLOCK_MIN_LAYER) ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR) \
  FILL_CELLS=$(FILL_CELLS) SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
  ROUTING=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) $(CH_CORNER_SETTINGS)))

$(CH_BUILD)/6_final.odb $(CH_BUILD)/6_final.def $(CH_BUILD)/6_final.v &: $(CH_BUILD)/6_final.stamp
	$(call layout,$(CH_SCRIPTS)/route.tcl,$(CH_LOGS)/6_route.log) > /dev/null
	@$(call check_log,$(CH_LOGS)/6_route.log)

# GDS
CH_GDS_CELLS := $(wildcard $(PLATFORM_DIR)/gds/*.gds)
# The platform ships no layout for the fakeram macros
CH_GDS_EMPTY := fakeram.*

channel-gds: $(CH_BUILD)/6_final.gds

$(CH_BUILD)/6_final.gds: $(CH_BUILD)/6_final.def $(CH_SCRIPTS)/gds.py $(CH_GDS_CELLS)
	klayout -zz -rd def_file=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd cells="$(CH_GDS_CELLS)" -rd allow_empty="$(CH_GDS_EMPTY)" \
	  -r $(CH_SCRIPTS)/gds.py > $(CH_LOGS)/6_gds.log 2>&1 || { tail $(CH_LOGS)/6_gds.log; exit 1; }
	@grep -E '^(empty cell|wrote)' $(CH_LOGS)/6_gds.log

# Sign-off feed points
# The top's grid centres its M7 straps 2.0 um (VSS) and 6.32 um (VDD) east of every partition's
# west edge and repeats them every 8.64 um; the output goes into [power] of the configuration.
.PHONY: channel-power-sources
channel-power-sources: $(CH_BUILD)/6_final.def
	@python3 $(CH_SCRIPTS)/power_sources.py $< --pitch 8.64 --first VDD 6.32 --first VSS 2.0

# Views for the top
# The top reads them when it sets TOP_PARTITION_LEF and TOP_PARTITION_{SLOW,FAST,TYPICAL}_LIB to
# these files; unset, it keeps making its own from the placed database.
CH_VIEWS := $(CH_BUILD)/views
CH_VIEW_FILES := $(CH_VIEWS)/prx_channel.lef $(foreach corner,slow fast typical,$(CH_VIEWS)/prx_channel_$(corner).lib)
channel-views: $(CH_VIEW_FILES)

$(eval $(call content_stamp,$(CH_VIEWS)/lef.stamp,$(CH_BUILD)/6_final.def $(CH_SCRIPTS)/view_lef.tcl tools/tools.mk,))

$(CH_VIEWS)/prx_channel.lef: $(CH_VIEWS)/lef.stamp
	VIEW_OUT=$@ $(call layout,$(CH_SCRIPTS)/view_lef.tcl,$(CH_LOGS)/view_lef.log) > /dev/null
	@$(call check_log,$(CH_LOGS)/view_lef.log)

$(CH_VIEWS)/prx_channel_model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# $(call channel_view_model,CORNER,LIBRARY FILES)
define channel_view_model
$(eval $(call content_stamp,$(CH_VIEWS)/model_$(1).stamp,$(CH_BUILD)/6_final.def $(CH_VIEWS)/prx_channel_model.sdc \
  $(CH_SCRIPTS)/view_model.tcl tools/tools.mk,LIBS=$(2)))

$(CH_VIEWS)/prx_channel_$(1).lib: $(CH_VIEWS)/model_$(1).stamp
	VIEW_OUT=$$@ VIEW_CORNER=$(1) VIEW_SDC=$(CH_VIEWS)/prx_channel_model.sdc VIEW_LIBS="$(2)" \
	  $$(call layout,$(CH_SCRIPTS)/view_model.tcl,$(CH_LOGS)/view_model_$(1).log) > /dev/null
	@$$(call check_log,$(CH_LOGS)/view_model_$(1).log)
endef
$(eval $(call channel_view_model,slow,$(SLOW_LIB_FILES)))
$(eval $(call channel_view_model,fast,$(FAST_LIB_FILES)))
$(eval $(call channel_view_model,typical,$(TYPICAL_LIB_FILES)))

# Picture of the routed partition, and its run record copy in 8 colours
$(CH_BUILD)/6_final.png: $(CH_BUILD)/6_final.def $(CH_SCRIPTS)/picture_routed.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(CH_SCRIPTS)/picture_routed.tcl > $(CH_LOGS)/6_final_picture.log 2>&1
	@$(call check_log,$(CH_LOGS)/6_final_picture.log)

runs/prx_channel_routed.png: $(CH_BUILD)/6_final.png
	convert $< -colors 8 -set comment "Generated by make runs/prx_channel_routed.png (flow/channel/picture_routed.tcl)" PNG8:$@

# Floorplan targets on the routed partition, without fill
$(CH_REPORTS)/6_final_check.rpt: $(CH_BUILD)/6_final.def flow/check_partition.py flow/channel/config.mk
	$(CH_CHECK) --def $< --stage routed > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; tail -1 $@

.PHONY: channel-routed-check
channel-routed-check: $(CH_REPORTS)/6_final_check.rpt
