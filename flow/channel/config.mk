# Channel partition settings, by stage

DESIGN := prx_channel
CH_BUILD := $(BUILD)/$(DESIGN)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Sources
# Every module file but the top level's own. RTL_DIR can point at a clean export of a commit.
RTL_DIR ?= rtl
TOP_ONLY_RTL := $(addprefix $(RTL_DIR)/,prx_top%.sv prx_reset_sync.sv prx_reset_pipe.sv prx_reg_port.sv \
  prx_reg_bridge.sv prx_cfg_bus.sv prx_event_pipe.sv prx_combiner.sv prx_event_link.sv prx_mbist_ctrl.sv \
  prx_test_access.sv)
CHANNEL_RTL ?= $(wildcard $(RTL_DIR)/prx_pkg.sv) \
  $(filter-out $(RTL_DIR)/prx_pkg.sv $(TOP_ONLY_RTL),$(sort $(wildcard $(RTL_DIR)/*.sv)))
# The RTL's default sizes the partition; FFE_TAPS=N on make's command line overrides it for a trial
FFE_TAPS ?=

# Libraries
# Slow corner (0.63 V, 100 C). LVT comes first, so flops and clock cells are LVT; SLVT is read
# for logic only, and its share is held to the specification's limit after placement.
LVT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
SLVT_LIBS := $(foreach group,INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
SLOW_LIB_FILES := $(LVT_LIBS) $(SLVT_LIBS) $(MACRO_LIBS)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# Cells left out
# Flops without a scan twin (DFFHQx4 and the other flop and latch kinds), the narrow x1p and
# xp cells, and scan flops and clock gates, which only the scan swap and the RTL's own clock
# gate wrapper place.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Synthesis
SDC_FILE := constraints/prx_channel.sdc

# Floorplan
CORE_UTILIZATION := 66
CORE_ASPECT_RATIO := 1.3
# Core outline fixed at RTL freeze (run record RTL freeze): 1,743 sites by 453 rows, a die of
# 95.20 x 123.39 um. The floorplan reports what the utilization formula below would give, for
# comparison, and uses these.
FROZEN_SITES := 1743
FROZEN_ROWS := 453
# Share of the standard-cell area that the clock tree and repair will add. Run 05 routed at
# 68.2% from 0.04: the tree, about 2,000 hold buffers and repair added 8.8% to the placed cells.
TREE_ALLOWANCE := 0.09
# Core edge to die edge, room for the pins and the edge rails
CORE_MARGIN := 0.54
PLACE_SITE := asap7sc7p5t
TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
# Keep-out around each SRAM: no rows, no pins, and the grid stops short of it
MACRO_HALO := 2.0
# The error log stands this far east of the core's centre
LOG_OFFSET := 4.0
IO_PIN_LAYER := M5

# Routing layers
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6

# Placement
# Global placement target density. 0.64 spreads the cells over the whole core at 66% utilization;
# 0.72 left the west and east margins beside the FFE band empty (run record prx_channel-09).
PLACE_DENSITY := 0.64
SETUP_SLACK_MARGIN := 0

export DESIGN PLATFORM_DIR CORE_UTILIZATION CORE_ASPECT_RATIO TREE_ALLOWANCE CORE_MARGIN FROZEN_SITES FROZEN_ROWS \
  PLACE_SITE TAP_CELL_NAME MACRO_HALO LOG_OFFSET IO_PIN_LAYER \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS PLACE_DENSITY SETUP_SLACK_MARGIN \
  DONT_USE_CELLS

# Layout keeps the synthesis list, but lets repair size the scan flops that the swap brings in
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*
export LAYOUT_DONT_USE

# Scan
SCAN_CHAINS := 4
# Name patterns of the first stage of every synchronizer in the partition
SCAN_SYNC_FIRST_STAGE := *.stage1?_DFF*
export SCAN_SYNC_FIRST_STAGE
