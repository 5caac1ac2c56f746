# ------------------------------------------------------------------------------
# config.mk : layout flow settings by stage
# ------------------------------------------------------------------------------
# Read by the flow's Makefile through DESIGN_CONFIG; PROJECT_DIR is the
# repository root.

# ==============================================================================
# Design and libraries
# ==============================================================================

export DESIGN_NAME                   =  wiarton_logo
export DESIGN_NICKNAME               =  wiarton_logo
export PLATFORM                      =  ihp-sg13g2
export SDC_FILE                      =  $(PROJECT_DIR)/constraints/flow.sdc

export MACRO_NAME                    =  RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS               =  $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_GDS                =  $(PLATFORM_DIR)/gds/$(MACRO_NAME).gds
export CORNERS                       =  slow fast
export SLOW_LIB_FILES                =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                        $(PLATFORM_DIR)/lib/$(MACRO_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES                =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                        $(PLATFORM_DIR)/lib/$(MACRO_NAME)_fast_1p32V_m55C.lib
export LIB_FILES                     =  $(SLOW_LIB_FILES)

# Per-layer R and C fitted to the extraction of this routed block, in place
# of the platform's table at every step that estimates parasitics, with C
# at each corner as sign-off extracts it (flow/rc_corners.tcl)
export LAYER_PARASITICS_FILE         =  $(PROJECT_DIR)/flow/rc_corners.tcl

export DONT_USE_CELLS                := $(shell grep -v '^\#' $(PROJECT_DIR)/setup/dont_use.txt)
export FILL_CELLS                    := $(shell grep -v '^\#' $(PROJECT_DIR)/setup/fill_cells.txt)
export CTS_BUF_LIST                  := $(shell grep -v '^\#' $(PROJECT_DIR)/setup/clock_tree_cells.txt)

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline fixed at RTL freeze: 52% utilization at 1.70 : 1, 293 rows of
# 3,921 sites (runs/outline-freeze.rst). The core is given on the site grid,
# so that the floorplan moves none of its edges.
export DIE_AREA                      =  0 0 1902.24 1128.88
export CORE_AREA                     =  10.08 11.34 1892.16 1118.88

export MAKE_TRACKS                   =  $(PROJECT_DIR)/setup/tracks.tcl
export FASTROUTE_TCL                 =  $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER             =  Metal2
export MAX_ROUTING_LAYER             =  Metal5

# Pins are placed and fixed with the outline, so the flow's pin placement
# finds none to move and its placement without pins is skipped.
export FOOTPRINT_TCL                 =  $(PROJECT_DIR)/flow/pins.tcl
export LOAD_ADDITIONAL_FILES         =  0

export POST_FLOORPLAN_TCL            =  $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL           =  $(PROJECT_DIR)/flow/macro_place.tcl
# The macro placer only checks the fixed stacks; without a halo of its own it
# adds no soft blockages over the channels. Rows keep 5 um from the macros.
export MACRO_PLACE_HALO              =  0 0
export MACRO_ROWS_HALO_X             =  5
export MACRO_ROWS_HALO_Y             =  5
export TAPCELL_TCL                   =  $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL                       =  $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL                  =  $(PROJECT_DIR)/flow/check_supplies.tcl

# Macro stacks: 70 um from the die edge, 116 um pin channels, which leave
# the corridor 110.18 um
export STACK_EDGE_GAP                =  70
export PIN_CHANNEL                   =  116

# Through bus: pins inside the corridor, 3 um from the strips, and each
# register stage within 380 um of its core edge. The corridor between the
# stages and the middle column holds no cells (doc/physical.rst, through
# bus).
export BUS_PIN_CLEARANCE             =  3
export BUS_STAGE_LENGTH              =  380
export BUS_PLAN                      =  corridor

# Metal5 straps over the cell area, read by the grid and by the pin placement
export STRAP_WIDTH                   =  2.00
export STRAP_SPACING                 =  1.78
export STRAP_PITCH                   =  37.8
export STRAP_OFFSET                  =  2.78

# ==============================================================================
# Placement
# ==============================================================================

# The channels carry no partial blockages: the detailed placer takes them as
# hard and emptied the channels. Routability-driven placement keeps them
# routable instead, and the floorplan check caps their density. The corridor
# outside the bus stages and the middle column carries a soft blockage
# (flow/bus_stages.tcl).
# Stage margins (doc/physical.rst, stage margins): synthesis keeps its own
# on the setup uncertainty, placement repairs to its own before the tree.
export SYNTH_SETUP_MARGIN            =  1.2
export PLACE_SETUP_MARGIN            =  0.9

export PLACE_DENSITY                 =  0.60
export GPL_TIMING_DRIVEN             =  1
export GPL_ROUTABILITY_DRIVEN        =  1
export CHANNEL_DENSITY_MAX           =  70

# Scan: 16 chains, the last two on clk_cfg (constraints/*.sdc agree)
export SCAN_CHAINS                   =  16
export SCAN_CFG_CHAINS               =  14 15
export POST_GLOBAL_PLACE_SKIP_IO_TCL =  $(PROJECT_DIR)/flow/scan_stitch.tcl

# Spare cells after global placement: one group for every 100 registers of
# a region, each within SPARE_REACH um of every register, inputs tied low
# (doc/physical.rst, spare cells)
export POST_GLOBAL_PLACE_TCL         =  $(PROJECT_DIR)/flow/spares.tcl
export SPARE_REGISTERS_PER_GROUP     =  100
export SPARE_REACH                   =  200
export SPARE_CELLS                   =  sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 2 \
                                        sg13g2_or2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 2 \
                                        sg13g2_sdfrbpq_1 1
export SPARE_TIE_CELL                =  sg13g2_tielo
export SPARE_TIE_FANOUT              =  8
# A spare flop's clock is tied low with its other inputs (tied), or it hangs
# on its region's clock net before the tree and its data hold it in reset
# (sink).
export SPARE_FLOP_CLOCK              =  tied
export POST_DETAIL_PLACE_TCL         =  $(PROJECT_DIR)/flow/placed.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# The cells' fanout limit of 8 binds clock nets too. The tree builder spends
# skew on timing unless it is bounded (1.34 ns at first), which broke the
# port budgets, so skew is held to the plan's 150 ps and none is spent on
# purpose. No buffer distance is given. With one, the tree builder keeps
# its cells at most that far apart (151 um or more) and balances every branch
# to the longest, which took clk_core from 11 to 28 levels and from 1.7 to
# 3.8 ns of latency at 200 um.
# CTS_ARGS replaces the flow's own options, so they are repeated there.
export CTS_CLUSTER_SIZE              =  8
export CLOCK_FANOUT_CELL             =  sg13g2_buf_4
export CTS_MAX_SKEW                  =  0.15
export CTS_ARGS                      =  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                        -buf_list "$(CTS_BUF_LIST)" \
                                        -max_skew $(CTS_MAX_SKEW) -useful_skew 0

# Timing is repaired in the post-CTS hook, after the SDC is read again on
# the built tree, to the physical plan's setup margin for this stage. The
# hold margin of 0.1 ns covers the SRAM inputs and holds at global route too.
# SRAM clock pins one tree buffer early (flow/sram_clock.tcl)
export SRAM_CLOCK_LEAD               =  1

# Each through-bus stage gets a branch of its own (flow/stage_clock.tcl)
export PRE_CTS_TCL                   =  $(PROJECT_DIR)/flow/stage_clock.tcl
export STAGE_CLOCK_CELL              =  sg13g2_buf_16
export STAGE_CLOCK_INSET             =  10

export SKIP_CTS_REPAIR_TIMING        =  1
export FLOW_SDC                      =  $(PROJECT_DIR)/constraints/flow.sdc
export POST_CTS_TCL                  =  $(PROJECT_DIR)/flow/post_cts.tcl
export CTS_SETUP_MARGIN              =  0.6
export HOLD_SLACK_MARGIN             =  0.1

# The tree stage keeps slews 60% inside their limit (1.0 of 2.5 ns), so
# that long nets keep strong drivers when routing adds to their load.
export CTS_SLEW_MARGIN               =  60

# SRAM inputs and the paths from the reset pins keep margins of their own
# after the tree, which cover what global route was seen to take from them
# (doc/physical.rst, stage margins); the stage stops if one is missed.
export CTS_SRAM_INPUT_MARGIN         =  1.5
export CTS_RESET_MARGIN              =  1.6

# ==============================================================================
# Global route
# ==============================================================================

# Diodes at the SRAM pins, then the capacity that detailed routing can
# fill: each layer keeps the share of its free tracks that the router filled
# in the fullest 1% of gcells of a clean routed block (scripts/router_use.py,
# runs/global-route.rst).
export PRE_GLOBAL_ROUTE_TCL          =  $(PROJECT_DIR)/flow/macro_antennas.tcl
export GRT_ADJUST_METAL2             =  0.40
export GRT_ADJUST_METAL3             =  0.15
export GRT_ADJUST_METAL4             =  0.05
export GRT_ADJUST_METAL5             =  0.10

# Antennas are repaired in the hooks, which name the diode
export SKIP_ANTENNA_REPAIR           =  1
export POST_GLOBAL_ROUTE_TCL         =  $(PROJECT_DIR)/flow/grt_antennas.tcl
export ANTENNA_RATIO_MARGIN          =  10

# ==============================================================================
# Detailed route and fill
# ==============================================================================

export SKIP_ANTENNA_REPAIR_POST_DRT  =  1
export POST_DETAIL_ROUTE_TCL         =  $(PROJECT_DIR)/flow/drt_antennas.tcl
export ANTENNA_ROUTE_ROUNDS          =  2

# ==============================================================================
# ECO on the routed block
# ==============================================================================

# tools/eco.tcl repairs what sign-off found on the routed block. Timing
# margins are the plan's for the routed stage; slew and capacitance keep 15%
# for sign-off's largest RC, which lies about 11% above the nominal.
export ECO_SETUP_MARGIN              =  0
export ECO_HOLD_MARGIN               =  0
export ECO_LIMIT_MARGIN              =  15

# ==============================================================================
# Metal-only ECO on the routed block
# ==============================================================================

# Changed nets are routed on Metal2 and Metal3, with Metal1 and Metal4 only
# to reach pins, and every other net is held. Via4 and the layers above it
# keep their masks.
export ECO_METAL_BOTTOM_LAYER        =  Metal2
export ECO_METAL_TOP_LAYER           =  Metal3
export ECO_HELD_LAYERS               =  Via4 Metal5 TopVia1 TopMetal1
export ECO_METAL_ATTEMPTS            =  20

# ==============================================================================
# Speed grade 135 MHz
# ==============================================================================

# The grade's flow variant keeps every setting above but these, each derived
# in the physical plan (doc/physical.rst, speed grade). Each SRAM is clocked
# at least SRAM_CLOCK_LEAD_NS before the mean of its capture registers, by a
# tap up its own tree branch, in place of the release's one tree level. The
# SRAMs' read-data nets keep no repair buffer. The class margins after the
# tree are derived from the grade's own measured losses. The grade is taped
# out with new masks, so its spare flops are clock sinks from the start, and
# a metal-only ECO takes a leaf's clock for its register, where the
# release's full leaves forced a tap one level up.
ifeq ($(FLOW_VARIANT),grade135)
export SRAM_CLOCK_LEAD_NS            =  0.40
export SRAM_CLOCK_CELL               =  sg13g2_buf_8
export SRAM_OUTPUTS_UNBUFFERED       =  1
export CTS_SRAM_CAPTURE_MARGIN       =  0.15
export CTS_SRAM_INPUT_MARGIN         =  0.8
export CTS_RESET_MARGIN              =  0.7
export CTS_RESET_MARGIN              =  0.7
export SPARE_FLOP_CLOCK              =  sink
endif

# ==============================================================================
# Low-power layout
# ==============================================================================

# The lp variant keeps every release setting but these, each derived in the
# physical plan (doc/physical.rst, low-power layout). Leaves are driven by
# sg13g2_buf_4, whose internal energy is a third of sg13g2_buf_8's, and the
# tree is built without sg13g2_buf_16.
ifeq ($(FLOW_VARIANT),lp)
export CTS_ARGS                      =  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                        -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" \
                                        -sink_clustering_buffer "sg13g2_buf_2 sg13g2_buf_4" -max_slew 0.25 \
                                        -max_skew $(CTS_MAX_SKEW) -useful_skew 0
export CTS_RECOVER_POWER             =  100
export SCAN_DATA_GATE                =  sg13g2_and2_1
export SCAN_DATA_UNGATED             =  u_through_bus.*
export SRAM_CLOCK_LEAD_NS            =  0.20
export SRAM_CLOCK_CELL               =  sg13g2_buf_8
export STAGE_A_CLOCK_LEAD_NS         =  0.20
export STAGE_A_CLOCK_LEAD_MAX_NS     =  0.30
export STAGE_A_LEAD_CELLS            =  sg13g2_buf_8 sg13g2_buf_4
export CTS_SRAM_INPUT_MARGIN         =  0.8
export CTS_RESET_MARGIN              =  0.7
export SPARE_GROUPS_LEAST            =  52
endif

# ==============================================================================
# Outline of the next mask set
# ==============================================================================

# The low-power layout takes the next mask set's slot: its outline, its
# channels and its bus plan replace the released ones above
# (doc/physical.rst, next mask set's outline).
ifeq ($(FLOW_VARIANT),lp)
include $(PROJECT_DIR)/flow/outline_slot.mk
endif
