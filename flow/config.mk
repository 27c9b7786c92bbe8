# ==============================================================================
# config.mk
# ORFS settings of ruse_ish by flow stage
# ==============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

export DESIGN_NAME     = ruse_ish
export DESIGN_NICKNAME = ruse_ish
export PLATFORM        = asap7

HEADER_COLUMNS ?= 96
RTL_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))

export VERILOG_FILES      = $(RTL_FILES)
export VERILOG_TOP_PARAMS = HEADER_COLUMNS $(HEADER_COLUMNS)
export SDC_FILE           = $(FLOW_DIR)/ruse_ish_func.sdc

export SRAM_MASTERS    = fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# LVT gives the flip-flops and clock buffers. SLVT is there for repair and
# is held to 35% of the cells. RVT is read at every stage for threshold
# recovery, and barred from synthesis and the stock repairs (flow.mk). LVT
# must stay first, since the platform takes its tie, tap and buffer cells
# from the first threshold. It adds the fill and decap cells of every
# threshold, and the filler needs those of RVT once RVT cells are placed:
# without them it stopped on DPL-0050 (no fillers found for RVTN).
export ASAP7_USE_VT = LVT SLVT RVT

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) and Yosys' own ABC pass both gave slow
# logic on ASAP7, so neither is used. The flow's ABC run still maps for delay.
export CORNER                = WC
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL    = 0
export SYNTH_MEMORY_MAX_BITS = 16384

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_FILL        = 0.46
export CORE_ASPECT      = 4.0

# Outline frozen with the RTL: the die that a fill of 46% gave on runC
export OUTLINE_DIE      = 0 0 394.632 102.330
export OUTLINE_CORE     = 1.080 2.160 393.552 100.170
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_scan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/floorplan_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan_macros.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/floorplan_rows.tcl
export PDN_TCL            = $(FLOW_DIR)/floorplan_pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/floorplan_straps.tcl

# Macro row keep-outs, in um
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5
export CHANNEL_MIN_WIDTH   = 14.0
export M7_STRAP_WIDTH      = 0.544
export M7_STRAP_PITCH      = 5.86
export STRAP_PIN_CLEARANCE = 1.0

# Reset synchronizer flip-flops stay plain and off the scan chains
export SCAN_EXCLUDE_PATTERN = *reset*stage_*

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/place_wire_rc.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_scan_chains.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/place_fanout.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5
# The repairs aim below the 320 ps slew limit. On runD, leaf nets that a
# BUFx10 of the placement repair drove (65 to 132 loads) read 326 to 408 ps
# at sign-off after the flow's repairs had passed them.
export SLEW_MARGIN            = 25
export CAP_MARGIN             = 20
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree is built without the SRAMs, which join its leaves afterwards. Setup
# and hold are repaired only once the SDC has been read again against the
# built tree, which moves the port budgets to the registers' mean arrival.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 12
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export RUSE_ISH_SDC           = $(SDC_FILE)
# Clock pins over this slew (ps, slow corner, placement estimate) get a leaf
# buffer of their own in the tree stage (flow/cts_finish.tcl), in up to
# CTS_SINK_PASSES passes. On runH, every clock pin over 45 ps after routing
# read over 35 ps on the placement estimate of the tree stage.
export CTS_SINK_SLEW_PS       = 35
export CTS_SINK_PASSES        = 4
# Setup margin (ps, slow corner, placement estimate) of the threshold
# recovery ahead of the tree stage's hold repair (flow/vt_recovery.tcl). On
# runS the worst endpoint lost 40 ps of setup from the tree stage's estimate
# (+6.03 ps) to the first route (-34.55 ps).
export VT_RECOVERY_TREE_MARGIN_PS = 50

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(FLOW_DIR)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_global_setup.tcl

# Slew, capacitance and timing are repaired on the global route's
# parasitics, and again on the routed design.
export SKIP_INCREMENTAL_REPAIR      = 0

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The detailed router runs in a session of its own and takes its layers from
# set_routing_layers, so the global route settings are read again there,
# with a stand-in via for the router on the kept V9 layer.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail_check.tcl

# Each round of antenna repair after the router would rerun its passes over
# the whole block, so the diodes are placed at global routing only and the
# antenna check judges what is left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS          = 1

# The routed and extracted design is repaired once more for slew, setup and
# hold ahead of the filler cells, as an ECO on the first route's wires
# (ROUTE_ECO=0 leaves that out). The V1
# keep-outs of the router are removed there in either case.
ROUTE_ECO ?= 1
export ROUTE_ECO
# Rounds of the post-route stage (flow/route_eco.tcl): threshold swaps
# repair setup, and delay cells go in front of endpoints, to the exit
# margins plus what one route moves an endpoint that the round did not
# touch (ps, routed parasitics, slow and fast corners). The block is then
# routed again, and the new wires are extracted and timed at SS, TT and FF.
# The stage ends once every endpoint is at or over the exit margins at all
# three, and stops with an error after ROUTE_ECO_ROUNDS rounds otherwise.
# The movement allowed is ROUTE_ECO_MOVE_*_PS for the incremental route,
# which routes only the nets that a round changed, and starts at
# ROUTE_ECO_FULL_MOVE_*_PS for the route from the guides, the fallback,
# rising there to the largest loss that the stage measures on such a route
# over the endpoints that the round did not touch and that were within
# ROUTE_ECO_MOVE_WINDOW_PS of slack before (10.6 ps of hold at FF in runS,
# 11.3 ps in runO's second round). The incremental route keeps the
# untouched wires but not their coupling to the rerouted ones. With runS's
# round-1 edits (4,582 delay cells) on runS's first route it moved an
# untouched endpoint's hold at FF by 6.6 ps at the 99.9th percentile and by
# 8.9 ps at most, and with 3,099 delay cells by 6.3 and 15.3 ps, on an
# input bus net whose coupled neighbours had been rerouted. Each route is
# judged on its own extraction, so an endpoint that moves further costs a
# round (about half an hour), not sign-off. The allowance is kept at 2 ps,
# the first route's endpoints under 4 ps at FF being 210 against 4,092
# under 13.5 ps. No untouched endpoint came within the window in setup;
# the setup start is the larger loss of runL's routes (+4.91 to -0.64 ps).
# A delay cell needs setup room for its own delay at SS,
# ROUTE_ECO_DELAY_CELL_PS (HB1xp67 in the SS Liberty at 20 ps input slew,
# 28 to 39 ps for 1.4 to 2.9 fF), on top of the setup margin.
# Clock pins over ROUTE_ECO_CLOCK_SLEW_PS (slow corner, routed) get a
# buffer, routed and extracted before any hold repair. A route that stops on
# an untouched pin without access point is run again with that pin's net
# unrouted, up to ROUTE_ECO_MAX_ATTEMPTS. Signal nets that the router's
# markers name after a route are routed again, up to
# ROUTE_ECO_MARKER_ATTEMPTS times; should markers still stand, the whole
# block is routed again from its guides (ROUTE_ECO_FULL_REROUTE), and a
# route that still ends with a router violation stops the stage.
export ROUTE_ECO_EXIT_HOLD_PS       = 2.0
export ROUTE_ECO_EXIT_SETUP_PS      = 2.0
export ROUTE_ECO_MOVE_HOLD_PS       = 2.0
export ROUTE_ECO_MOVE_SETUP_PS      = 5.6
export ROUTE_ECO_FULL_MOVE_HOLD_PS  = 11.5
export ROUTE_ECO_FULL_MOVE_SETUP_PS = 5.6
export ROUTE_ECO_MOVE_WINDOW_PS     = 30.0
export ROUTE_ECO_DELAY_CELL_PS      = 32.0
export ROUTE_ECO_ROUNDS             = 4
export ROUTE_ECO_CLOCK_SLEW_PS      = 50
export ROUTE_ECO_MAX_ATTEMPTS       = 12
export ROUTE_ECO_END_ITERATION      = 24
export ROUTE_ECO_MARKER_ATTEMPTS    = 1
export ROUTE_ECO_FULL_REROUTE       = 1
# Each round routes the changed nets alone (incremental), or the whole
# block again from its guides (full). The incremental route stopped on pins
# without access point where the first route had left a wire split at a
# worker edge inside a pin of the same net. The stage joins such splits
# before each route, and on runS's first route with runS's round-1 edits
# the incremental route then ended at 0 violations in 29 min, against
# 1 h 2 min for the route from the guides. In runJ it had stood at 295
# markers (runs/route_run8.rst); markers that stand now fall back to the
# route from the guides.
ROUTE_ECO_ROUTE ?= incremental
export ROUTE_ECO_ROUTE
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_finish.tcl

# The misses that the second route leaves are mended by threshold swaps,
# which change no wire, ahead of the final database and DEF.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_eco.tcl

# Setup margin (ps, slow corner, routed) of the threshold recovery in the
# final stage (flow/vt_recovery.tcl). On runS's final database it kept
# 59,856 swaps and left +2.09 ps of setup at SS, one session a corner.
export VT_RECOVERY_FINAL_MARGIN_PS = 2.0
# ORFS erases FILL_CELLS outside the route stage, so the final stage's
# refill reads it under a name of its own
export VT_RECOVERY_FILL_CELLS = $(FILL_CELLS)
# Port registers' clock arrivals, in the final stage's own reading at the
# slow corner (ps from the mean): a register later than the target gets its
# clock buffer on SLVT, and the stage stops if the spread is still over the
# maximum. The reading ran 2.4 ps under sign-off's 47.6 ps on runX, against
# the specification's 47.15 ps.
export FINAL_PORT_SPREAD_TARGET_PS = 40.0
export FINAL_PORT_SPREAD_MAX_PS = 44.0

# ------------------------------------------------------------------------------
# Stage dependencies
# ------------------------------------------------------------------------------

# ORFS tracks the netlist, SDC, pin, macro, tap and grid scripts itself. These
# lines restart a stage when one of its other hooks changes.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

$(STAGE_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PRE_RESIZE_TCL) $(FLOW_DIR)/place_wire_rc.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/vt_recovery.tcl $(FLOW_DIR)/place_wire_rc.tcl $(FLOW_DIR)/cts_finish_sram.tcl $(FLOW_DIR)/cts_port_skew.tcl $(FLOW_DIR)/port_registers.tcl $(FLOW_DIR)/route_clock_slew.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL)
$(STAGE_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(FLOW_DIR)/route_stack_keepout.tcl $(FLOW_DIR)/route_layers.tcl
$(STAGE_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) $(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/route_clock_slew.tcl $(FLOW_DIR)/route_eco_extract.tcl $(FLOW_DIR)/port_registers.tcl $(FLOW_DIR)/route_detail_setup.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(PRE_FINAL_REPORT_TCL) $(FLOW_DIR)/route_eco_extract.tcl $(FLOW_DIR)/vt_recovery.tcl
