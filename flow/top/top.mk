# Top level stages, from the partition's views to placement

TOP_BUILD := $(BUILD)/prx_top
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_SCRIPTS := flow/top
TOP_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR := $(TOP_PLATFORM_DIR)/lib/NLDM

# Sources
# The top's files are taken from design.json in its order: the top's own modules and the two that
# it shares with the partition. The partition's own file only declares it, because synthesis keeps
# it as a black box.
TOP_PARTITION_RTL ?= rtl/prx_channel.sv
TOP_SHARED_RTL := rtl/prx_pkg.sv rtl/prx_clock_gate.sv rtl/prx_sync.sv
TOP_DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_RTL := $(filter $(TOP_ONLY_RTL) $(TOP_SHARED_RTL),$(TOP_DESIGN_RTL)) $(TOP_PARTITION_RTL)
ifeq ($(filter rtl/prx_top.sv,$(TOP_RTL)),)
$(error design.json lists no rtl/prx_top.sv)
endif
TOP_SDC := constraints/prx_top.sdc

# Libraries by corner
# LVT first, so flops and clock cells are LVT, and SLVT for logic, as in the partition.
top_cell_libs = $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_$(1)_nldm_220122 SIMPLE_$(vt)_$(1)_nldm_211120 \
  AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120,$(TOP_LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
TOP_MACRO_LIBS := $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_LIB_DIR)/fakeram7_256x32.lib
TOP_TECH_LEF := $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS := $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Partition views
# The abstract and one timing model per corner come from the routed partition, and its own
# targets build them. Setting TOP_PARTITION_LEF and TOP_PARTITION_{SLOW,FAST,TYPICAL}_LIB to the
# files under $(TOP_VIEWS) instead gives views of the partition's placed database, for a start
# before the partition is routed.
TOP_PARTITION_DB ?= $(BUILD)/prx_channel/3_place.odb
TOP_PARTITION_SDC := constraints/prx_channel.sdc
TOP_PARTITION_CLOCKED ?= 0
TOP_VIEWS := $(TOP_BUILD)/partition
TOP_PARTITION_LEF ?= $(CH_VIEWS)/prx_channel.lef
TOP_PARTITION_SLOW_LIB ?= $(CH_VIEWS)/prx_channel_slow.lib
TOP_PARTITION_FAST_LIB ?= $(CH_VIEWS)/prx_channel_fast.lib
TOP_PARTITION_TYPICAL_LIB ?= $(CH_VIEWS)/prx_channel_typical.lib
TOP_PARTITION_GDS ?= $(CH_BUILD)/6_final.gds
TOP_SLOW_LIBS := $(call top_cell_libs,SS) $(TOP_PARTITION_SLOW_LIB)
TOP_FAST_LIBS := $(call top_cell_libs,FF) $(TOP_PARTITION_FAST_LIB)

# Cells left out
# Synthesis uses only flops with a scan twin. Layout may size the scan flops that the swap brings.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TOP_LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*

# Floorplan
# Share of the strip that the top's own cells fill once scan, the clock tree and repair are in
TOP_STRIP_UTILIZATION := 0.45
# Share of the horizontal tracks that the trunks beside the centre may take
TOP_ROUTING_SHARE := 0.5
# Share of the centre's event half that its cells fill. Most of them are the FIFO's flops, which
# the floorplan sets in columns, and the narrower the centre, the nearer slices 3 and 4 lie to
# their partitions' pins. In trials at 42 rows, before the drop count joined the event half, the
# trial global route left 437 congested edges at 0.45, 374 at 0.55, 64 at 0.65 and 39 at 0.75.
TOP_EVENT_UTILIZATION := 0.75
# Strip rows of release 1.1's outline (820.96 x 137.97 um die). The nets across the strip ask for
# 46 rows: 188 beside the centre on the west, 224 at its middle and 190 on the east, at half the
# tracks of M4 and M6. In the same trials 40 rows left 440 congested edges and 38 rows 929. At 42
# rows the trial leaves 10, and the top routed with no router marker, +10.4 ps of setup and
# +19.8 ps of hold.
TOP_STRIP_ROWS := 42
# Bumps of VDD and VSS on a checkerboard of this pitch from this origin (um), and how far the north
# edge may lie beyond the last bump row. The top's static drop read 1.16% at the workload's power
# with the edge 13.0 um beyond that row, 1.15% at 16.75 um and release 1.0's 1.13% at 27.8 um.
TOP_BUMP_PITCH := 50
TOP_BUMP_ORIGIN := 25 25
TOP_BUMP_OVERHANG := 27.8

# Placement
TOP_PLACE_DENSITY := 0.55
TOP_SETUP_MARGIN := 0

export TOP_PLATFORM_DIR TOP_TECH_LEF TOP_CELL_LEFS TOP_PARTITION_DB TOP_PARTITION_CLOCKED TOP_PARTITION_LEF \
  TOP_SLOW_LIBS TOP_FAST_LIBS TOP_SDC TOP_DONT_USE TOP_LAYOUT_DONT_USE TOP_STRIP_UTILIZATION TOP_EVENT_UTILIZATION TOP_STRIP_ROWS \
  TOP_BUMP_PITCH TOP_BUMP_ORIGIN TOP_BUMP_OVERHANG \
  TOP_ROUTING_SHARE TOP_PLACE_DENSITY TOP_SETUP_MARGIN TOP_REPORTS
TOP_RESULTS := $(TOP_BUILD)
TOP_THREADS := $(THREADS)
export TOP_RESULTS TOP_THREADS

.PHONY: top top-views top-synth top-floorplan top-power top-place top-check top-check-test top-picture
top: top-views top-synth top-place top-check
top-views: $(TOP_PARTITION_LEF) $(TOP_PARTITION_SLOW_LIB) $(TOP_PARTITION_FAST_LIB) $(TOP_PARTITION_TYPICAL_LIB)
top-synth: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/synth/prx_top.v
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-power: $(TOP_BUILD)/2_power.odb
top-place: $(TOP_BUILD)/3_place.odb
top-picture: runs/prx_top_placed.png

# Partition abstract
$(eval $(call content_stamp,$(TOP_VIEWS)/lef.stamp,$(TOP_PARTITION_DB) $(TOP_SCRIPTS)/partition_lef.tcl tools/tools.mk,))

$(TOP_VIEWS)/prx_channel.lef: $(TOP_VIEWS)/lef.stamp
	@mkdir -p $(TOP_LOGS)
	TOP_VIEW_OUT=$@ $(call layout,$(TOP_SCRIPTS)/partition_lef.tcl,$(TOP_LOGS)/partition_lef.log) > /dev/null
	@$(call check_log,$(TOP_LOGS)/partition_lef.log)

# Partition timing models, one session a corner, from its SDC less the driving cells
$(TOP_VIEWS)/prx_channel_model.sdc: $(TOP_PARTITION_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define top_partition_model
$(eval $(call content_stamp,$(TOP_VIEWS)/model_$(1).stamp,$(TOP_PARTITION_DB) $(TOP_VIEWS)/prx_channel_model.sdc \
  $(TOP_SCRIPTS)/partition_model.tcl tools/tools.mk,LIBS=$(call top_cell_libs,$(2)) CLOCKED=$(TOP_PARTITION_CLOCKED)))

$(TOP_VIEWS)/prx_channel_$(1).lib: $(TOP_VIEWS)/model_$(1).stamp
	@mkdir -p $(TOP_LOGS)
	TOP_VIEW_OUT=$$@ TOP_VIEW_CORNER=$(1) TOP_VIEW_SDC=$(TOP_VIEWS)/prx_channel_model.sdc \
	  TOP_VIEW_LIBS="$(call top_cell_libs,$(2)) $(TOP_MACRO_LIBS)" \
	  $$(call layout,$(TOP_SCRIPTS)/partition_model.tcl,$(TOP_LOGS)/partition_model_$(1).log) > /dev/null
	@$$(call check_log,$(TOP_LOGS)/partition_model_$(1).log)
endef
$(eval $(call top_partition_model,slow,SS))
$(eval $(call top_partition_model,fast,FF))
$(eval $(call top_partition_model,typical,TT))

# Synthesis, with the partition as a black box timed by its slow model
$(eval $(call content_stamp,$(TOP_BUILD)/1_synth.stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_SLOW_LIB) \
  tools/synth_top.tcl tools/synth.tcl tools/tools.mk,LIBS=$(call top_cell_libs,SS) DONT_USE=$(TOP_DONT_USE)))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)/synth
	DESIGN=prx_top SYNTH_OUT=$@ SYNTH_REPORTS=$(TOP_REPORTS)/synth \
	  SYNTH_LIB_FILES="$(call top_cell_libs,SS) $(TOP_PARTITION_SLOW_LIB)" SYNTH_PARAMETERS="" \
	  SYNTH_INCLUDE_DIRS="rtl" SYNTH_RTL_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(subst tools/synth.tcl,tools/synth_top.tcl,$(SYNTH)) > $(TOP_LOGS)/1_synth.log 2>&1
	@$(call check_log,$(TOP_LOGS)/1_synth.log)

# The sign-off configuration reads the netlist under this name
$(TOP_BUILD)/synth/prx_top.v: $(TOP_BUILD)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Floorplan: outline from the partition, partitions, rows, pins and scan flops
TOP_COMMON := $(TOP_SCRIPTS)/setup.tcl $(TOP_SDC) $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) tools/tools.mk
$(eval $(call content_stamp,$(TOP_BUILD)/1_floorplan.stamp,$(TOP_BUILD)/1_synth.v $(TOP_PARTITION_LEF) \
  $(addprefix $(TOP_SCRIPTS)/,floorplan.tcl pins.tcl scan.tcl) $(TOP_COMMON),\
  UTILIZATION=$(TOP_STRIP_UTILIZATION) $(TOP_EVENT_UTILIZATION) ROUTING_SHARE=$(TOP_ROUTING_SHARE) STRIP_ROWS=$(TOP_STRIP_ROWS) \
  BUMPS=$(TOP_BUMP_PITCH) $(TOP_BUMP_ORIGIN) $(TOP_BUMP_OVERHANG)))

$(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/1_floorplan.def &: $(TOP_BUILD)/1_floorplan.stamp
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	TOP_NETLIST=$(TOP_BUILD)/1_synth.v $(call layout,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP_LOGS)/1_floorplan.log) > /dev/null
	@$(call check_log,$(TOP_LOGS)/1_floorplan.log)

# Taps and power grid
$(eval $(call content_stamp,$(TOP_BUILD)/2_power.stamp,$(TOP_BUILD)/1_floorplan.odb $(TOP_SCRIPTS)/power.tcl $(TOP_COMMON),))

$(TOP_BUILD)/2_power.odb $(TOP_BUILD)/2_power.def &: $(TOP_BUILD)/2_power.stamp
	$(call layout,$(TOP_SCRIPTS)/power.tcl,$(TOP_LOGS)/2_power.log) > /dev/null
	@$(call check_log,$(TOP_LOGS)/2_power.log)

# Timing-driven placement, scan stitching and repair
$(eval $(call content_stamp,$(TOP_BUILD)/3_place.stamp,$(TOP_BUILD)/2_power.odb \
  $(addprefix $(TOP_SCRIPTS)/,place.tcl scan.tcl report.tcl) $(TOP_COMMON),\
  DENSITY=$(TOP_PLACE_DENSITY) SETUP_MARGIN=$(TOP_SETUP_MARGIN) DONT_USE=$(TOP_LAYOUT_DONT_USE)))

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def $(TOP_BUILD)/3_place.v &: $(TOP_BUILD)/3_place.stamp
	$(call layout,$(TOP_SCRIPTS)/place.tcl,$(TOP_LOGS)/3_place.log) > /dev/null
	@$(call check_log,$(TOP_LOGS)/3_place.log)

# Floorplan and scan targets of the placed top
# The check reads the chain report that the placement stage writes beside the DEF.
TOP_CHECK_INPUTS := flow/check_top.py flow/check_partition.py $(TOP_SCRIPTS)/top.mk $(wildcard $(TOP_SCRIPTS)/*.tcl) \
  $(TOP_PARTITION_LEF)
$(TOP_REPORTS)/3_place_check.rpt: $(TOP_BUILD)/3_place.def $(TOP_CHECK_INPUTS)
	python3 flow/check_top.py --def $< --chains $(TOP_REPORTS)/3_place_chains.rpt --settings $(TOP_SCRIPTS)/top.mk \
	  $(addprefix --script ,$(wildcard $(TOP_SCRIPTS)/*.tcl)) $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)) \
	  > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@; tail -1 $@

top-check: $(TOP_REPORTS)/3_place_check.rpt

top-check-test:
	python3 tests/test_check_top.py

# Picture of the placed top, apart from the top target because it needs ImageMagick
# Cells narrower than a pixel are not drawn, so the picture is taken at 0.1 um a pixel and then
# scaled down to a size that a document can carry.
runs/prx_top_placed.png: $(TOP_BUILD)/3_place.def $(TOP_SCRIPTS)/picture.tcl
	TOP_PICTURE_DEF=$< TOP_PICTURE_OUT=$(abspath $(TOP_BUILD)/3_place.png) TOP_PICTURE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) $(TOP_SCRIPTS)/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
	@$(call check_log,$(TOP_LOGS)/picture.log)
	convert $(TOP_BUILD)/3_place.png -resize 1600x -set comment "Generated by make top-picture (flow/top/picture.tcl)" $@

# Clock tree
TOP_CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The event link's registers must lie within 30 ps of the mean arrival, so the tree gets less
TOP_CTS_MAX_SKEW := 20
# Flat timing reads hold inside a partition some 6 ps worse than its model does
TOP_HOLD_MARGIN := 10
# Setup slack that hold repair leaves in hand. On global routes the clock reaches the partitions' pins
# 30 to 50 ps later than on the extracted routes, and the top's registers only about 15 ps later, so
# hold into the partitions reads worse and setup better than at sign-off. adc_valid has the least
# setup of the samples, because it enables the partition's sample clock gate. With no reserve, hold
# repair put two buffers on adc7_valid that cost 61 ps at SS, and its setup missed by 9.7 ps.
TOP_HOLD_SETUP_MARGIN := 40
# Clock wires stay on M5 to M7, where the tree's estimate at placement held within 30 ps of global
# route; with M4 the trunks along the strip came out up to 70 ps later than planned.
TOP_CLOCK_LAYERS := M5-M7
export TOP_CTS_BUFFERS TOP_CTS_MAX_SKEW TOP_HOLD_MARGIN TOP_HOLD_SETUP_MARGIN TOP_CLOCK_LAYERS

TOP_STAGE_COMMON := $(TOP_SCRIPTS)/stage_report.tcl $(TOP_SCRIPTS)/tree_constraints.tcl $(TOP_COMMON)
TOP_LAYOUT_SETTINGS = THREADS=$(THREADS) DONT_USE=$(TOP_LAYOUT_DONT_USE) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN)

.PHONY: top-cts top-route top-gds
top-cts: $(TOP_BUILD)/4_cts.odb

$(eval $(call content_stamp,$(TOP_BUILD)/4_cts.stamp,$(TOP_BUILD)/3_place.def $(TOP_SCRIPTS)/cts.tcl $(TOP_STAGE_COMMON),\
  BUFFERS=$(TOP_CTS_BUFFERS) MAX_SKEW=$(TOP_CTS_MAX_SKEW) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) $(TOP_LAYOUT_SETTINGS)))

$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.def &: $(TOP_BUILD)/4_cts.stamp
	$(call layout,$(TOP_SCRIPTS)/cts.tcl,$(TOP_LOGS)/4_cts.log) > /dev/null
	@$(call check_log,$(TOP_LOGS)/4_cts.log)

# Routing
# Global route keeps a quarter of every layer free for the detailed router, as the placement's trial
TOP_ROUTING_ADJUSTMENT := 0.25
# Worst slack, either check and corner, at which detailed routing may start (ps). Global routes
# read the top's long clock trunks and scan_en tree 20 to 30 ps slower than the extracted wires
# after routing. The floor is judged with scan_en and test_mode held, as both sign-off modes hold them.
TOP_ROUTE_SLACK_FLOOR := 40
# Threads of the detailed router, whatever THREADS says, so that the routes repeat. Four and eight gave
# the same routed DEF, and four is the most that a run may take on the shared machine.
TOP_ROUTE_THREADS := 4
TOP_FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export TOP_ROUTING_ADJUSTMENT TOP_ROUTE_SLACK_FLOOR TOP_ROUTE_THREADS TOP_FILL_CELLS

top-route: $(TOP_BUILD)/6_final.odb

# Global and detailed routing
$(eval $(call content_stamp,$(TOP_BUILD)/5_2_route.stamp,$(TOP_BUILD)/4_cts.def $(TOP_SCRIPTS)/route.tcl $(TOP_STAGE_COMMON),\
  ADJUSTMENT=$(TOP_ROUTING_ADJUSTMENT) SLACK_FLOOR=$(TOP_ROUTE_SLACK_FLOOR) ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) $(TOP_LAYOUT_SETTINGS)))

$(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.def &: $(TOP_BUILD)/5_2_route.stamp
	$(call layout,$(TOP_SCRIPTS)/route.tcl,$(TOP_LOGS)/5_route.log) > /dev/null
	@$(call check_log,$(TOP_LOGS)/5_route.log)

# Post-route repair on extracted parasitics (ECO), fill and the final database
# Slack that the repair keeps or reaches (ps). Setup keeps 10 ps. Hold keeps 20, since flat timing
# reads hold inside a partition up to 6 ps worse than its model does and the sign-off check read
# the sample inputs up to 8 ps below this stage. While the partition's budget for the sample
# inputs still assumed 20 ps of delay at the top, a margin of 20 found 2,709 endpoints under it
# and undid its rounds; with that budget mended, the stage ends at +20.4 ps of hold at FF.
TOP_ECO_SETUP_MARGIN := 10
TOP_ECO_HOLD_MARGIN := 20
export TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN

$(eval $(call content_stamp,$(TOP_BUILD)/6_final.stamp,$(TOP_BUILD)/5_2_route.def $(TOP_SCRIPTS)/final.tcl \
  $(ROUTED_REPAIR_HOOK) $(TOP_STAGE_COMMON),\
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
  FILL_CELLS=$(TOP_FILL_CELLS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) $(TOP_LAYOUT_SETTINGS)))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v &: $(TOP_BUILD)/6_final.stamp
	$(call layout,$(TOP_SCRIPTS)/final.tcl,$(TOP_LOGS)/6_final.log) > /dev/null
	@$(call check_log,$(TOP_LOGS)/6_final.log)

# GDS, with the partition's own GDS in each of the eight instances
TOP_GDS_CELLS := $(wildcard $(TOP_PLATFORM_DIR)/gds/*.gds)
TOP_PYTHON ?= $(PYTHON_EXE)

top-gds: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_SCRIPTS)/gds.py $(TOP_PARTITION_LEF) $(TOP_PARTITION_GDS) $(TOP_GDS_CELLS)
	$(TOP_PYTHON) $(TOP_SCRIPTS)/gds.py --def $< --tech $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PARTITION_LEF)) --cells $(TOP_GDS_CELLS) \
	  --partition prx_channel $(TOP_PARTITION_GDS) --out $@ > $(TOP_LOGS)/6_gds.log 2>&1 || { tail $(TOP_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@grep -E '^(merged|wrote)' $(TOP_LOGS)/6_gds.log

# Sign-off feed points at the bumps, for [power] of the configuration
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/6_final.def
	@python3 $(TOP_SCRIPTS)/bump_sources.py $< --pitch $(TOP_BUMP_PITCH) --origin $(TOP_BUMP_ORIGIN) --landing 16

# Picture of the routed top in 8 colours
runs/prx_top_routed.png: $(TOP_BUILD)/6_final.def $(TOP_SCRIPTS)/picture.tcl
	TOP_PICTURE_DEF=$< TOP_PICTURE_OUT=$(abspath $(TOP_BUILD)/6_final.png) TOP_PICTURE_RESOLUTION=0.1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) $(TOP_SCRIPTS)/picture.tcl > $(TOP_LOGS)/picture_routed.log 2>&1
	@$(call check_log,$(TOP_LOGS)/picture_routed.log)
	convert $(TOP_BUILD)/6_final.png -resize 1600x -colors 8 \
	  -set comment "Generated by make runs/prx_top_routed.png (flow/top/picture.tcl)" PNG8:$@
