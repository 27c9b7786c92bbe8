# ==============================================================================
# checks.mk
# Own checks of the finished layout
# ==============================================================================

# The databases default to the final stage of FLOW_WORK. For a run without
# a final stage, CHECK_ODB can name another database, and an empty CHECK_SPEF
# makes the port skew check estimate the parasitics from placement.
CHECK_ODB     ?= $(FLOW_RESULTS)/6_final.odb
CHECK_GDS     ?= $(FLOW_RESULTS)/6_final.gds
CHECK_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
CHECK_SDC     ?= flow/ruse_ish_func.sdc
CHECK_BAD_DIR ?= build/checks/$(notdir $(abspath $(FLOW_WORK)))
CHECK_TECH    ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CHECK_PYTHON  ?= $(or $(PYTHON_EXE),python3)

CHECK_OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# $(1) database
check_tracks = env CHECK=tracks LAYOUT_ODB=$(1) $(CHECK_OPENROAD) scripts/check_layout.tcl
check_slvt   = env CHECK=slvt LAYOUT_ODB=$(1) $(CHECK_OPENROAD) scripts/check_layout.tcl

# $(1) GDS
check_gds_layers = $(CHECK_PYTHON) scripts/check_gds_layers.py $(1) --tech $(CHECK_TECH)

# $(1) database, $(2) corner, $(3) SPEF or nothing, $(4) platform or nothing
check_port_skew = env CHECK=port_skew CORNER=$(2) LAYOUT_ODB=$(1) SPEF=$(3) \
  PLATFORM_DIR=$(or $(4),$(PLATFORM_OUT)) SDC=$(CHECK_SDC) $(CHECK_OPENROAD) scripts/check_layout.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: check-tracks check-slvt check-gds-layers check-port-skew check-layout check-layout-demo

check-tracks:
	$(call check_tracks,$(CHECK_ODB))

check-slvt:
	$(call check_slvt,$(CHECK_ODB))

check-gds-layers:
	$(call check_gds_layers,$(CHECK_GDS))

# Each corner runs in a session of its own, and both run when one fails
check-port-skew:
	status=0; \
	$(call check_port_skew,$(CHECK_ODB),slow,$(CHECK_SPEF)) || status=1; \
	$(call check_port_skew,$(CHECK_ODB),fast,$(CHECK_SPEF)) || status=1; \
	exit $$status

check-layout:
	status=0; \
	$(call check_tracks,$(CHECK_ODB)) || status=1; \
	$(call check_slvt,$(CHECK_ODB)) || status=1; \
	$(call check_gds_layers,$(CHECK_GDS)) || status=1; \
	$(call check_port_skew,$(CHECK_ODB),slow,$(CHECK_SPEF)) || status=1; \
	$(call check_port_skew,$(CHECK_ODB),fast,$(CHECK_SPEF)) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Damaged inputs
# ------------------------------------------------------------------------------

# Every check must fail on its own damaged copy, and the skew check must name
# the delayed register. The late clock pin is timed with the placement
# estimate, because the SPEF has no nets for the inserted delay cells. The
# skew check must also fail on RVT cells whose Liberty it was not given.
check-layout-demo:
	mkdir -p $(CHECK_BAD_DIR)
	env LAYOUT_ODB=$(CHECK_ODB) PLATFORM_DIR=$(PLATFORM_OUT) BAD_DIR=$(CHECK_BAD_DIR) \
	  $(CHECK_OPENROAD) scripts/make_bad_layout.tcl
	$(CHECK_PYTHON) scripts/make_bad_gds.py $(CHECK_GDS) $(CHECK_BAD_DIR)/m8_rectangle.gds --tech $(CHECK_TECH)
	scripts/expect_failure.sh "over the limit on M7" \
	  $(call check_tracks,$(CHECK_BAD_DIR)/extra_m7_straps.odb)
	scripts/expect_failure.sh "SLVT_SHARE FAIL slvt_swapped.odb:" \
	  $(call check_slvt,$(CHECK_BAD_DIR)/slvt_swapped.odb)
	scripts/expect_failure.sh "M8 (GDS 80)" \
	  $(call check_gds_layers,$(CHECK_BAD_DIR)/m8_rectangle.gds)
	scripts/expect_failure.sh "farthest from the mean: $$(cat $(CHECK_BAD_DIR)/late_clock_pin.txt)" \
	  $(call check_port_skew,$(CHECK_BAD_DIR)/late_clock_pin.odb,slow,)
	scripts/expect_failure.sh "have no Liberty model at slow" \
	  $(call check_port_skew,$(CHECK_BAD_DIR)/rvt_swapped.odb,slow,,$(CHECK_BAD_DIR)/platform_without_rvt)

# ------------------------------------------------------------------------------
# Hand-off reports
# ------------------------------------------------------------------------------

TRACK_SHARE_REPORT ?= runs/track_share.rpt
GDS_LAYERS_REPORT  ?= runs/gds_layers.rpt

# $(1) database or GDS, $(2) report
report_track_share = env TRACK_REPORT=$(2) CHECK=tracks LAYOUT_ODB=$(1) $(CHECK_OPENROAD) scripts/check_layout.tcl
report_gds_layers  = $(call check_gds_layers,$(1)) --report $(2)

.PHONY: report-track-share report-gds-layers report-demo

report-track-share:
	$(call report_track_share,$(CHECK_ODB),$(TRACK_SHARE_REPORT))

report-gds-layers:
	$(call report_gds_layers,$(CHECK_GDS),$(GDS_LAYERS_REPORT))

# Both reports must fail, and say so, on a database with more M7 straps and
# on a GDS with one M8 box. Their tables go to the damaged inputs' folder.
report-demo:
	mkdir -p $(CHECK_BAD_DIR)
	env LAYOUT_ODB=$(CHECK_ODB) PLATFORM_DIR=$(PLATFORM_OUT) BAD_DIR=$(CHECK_BAD_DIR) \
	  $(CHECK_OPENROAD) scripts/make_bad_layout.tcl
	$(CHECK_PYTHON) scripts/make_bad_gds.py $(CHECK_GDS) $(CHECK_BAD_DIR)/m8_rectangle.gds --tech $(CHECK_TECH)
	scripts/expect_failure.sh "over the limit on M7" \
	  $(call report_track_share,$(CHECK_BAD_DIR)/extra_m7_straps.odb,$(CHECK_BAD_DIR)/track_share.rpt)
	grep '^Result    FAIL' $(CHECK_BAD_DIR)/track_share.rpt
	scripts/expect_failure.sh "M8 (GDS 80)" \
	  $(call report_gds_layers,$(CHECK_BAD_DIR)/m8_rectangle.gds,$(CHECK_BAD_DIR)/gds_layers.rpt)
	grep '^Result    FAIL' $(CHECK_BAD_DIR)/gds_layers.rpt

# ------------------------------------------------------------------------------
# Hold cells by path class
# ------------------------------------------------------------------------------

# The stage databases, logs and endpoint lists of FLOW_WORK are read beside
# CHECK_ODB. The first route is timed on the post-route stage's own
# extraction of it.
HOLD_CELLS_SPEF ?= $(dir $(CHECK_ODB))5_3_eco_route.spef
HOLD_CELLS_DIR  ?= build/reports/hold_cells/$(notdir $(abspath $(FLOW_WORK)))

# Hold margins of the build: the early repairs, the post-route exit and the
# post-route repair (exit plus movement allowed; 13.5 ps for release 1.1)
HOLD_REPAIR_MARGIN_PS ?= 5.0
HOLD_EXIT_MARGIN_PS   ?= 2.0
HOLD_ROUTE_MARGIN_PS  ?= 4.0

# $(1) final database, $(2) first route's SPEF, $(3) report folder
report_hold_cells = env FINAL_ODB=$(1) ROUTE_SPEF=$(2) REPORT_DIR=$(3) SDC=$(CHECK_SDC) \
  HOLD_REPAIR_MARGIN_PS=$(HOLD_REPAIR_MARGIN_PS) HOLD_EXIT_MARGIN_PS=$(HOLD_EXIT_MARGIN_PS) \
  HOLD_ROUTE_MARGIN_PS=$(HOLD_ROUTE_MARGIN_PS) \
  PLATFORM_DIR=$(PLATFORM_OUT) THREADS=$(FLOW_THREADS) $(CHECK_OPENROAD) scripts/report_hold_cells.tcl

.PHONY: report-hold-cells report-hold-cells-demo

report-hold-cells:
	$(call report_hold_cells,$(CHECK_ODB),$(HOLD_CELLS_SPEF),$(HOLD_CELLS_DIR))

# The report must fail on a first route whose SPEF is missing
report-hold-cells-demo:
	mkdir -p $(CHECK_BAD_DIR)
	scripts/expect_failure.sh "HOLD_CELLS FAIL ROUTE_SPEF $(CHECK_BAD_DIR)/missing.spef does not exist" \
	  $(call report_hold_cells,$(CHECK_ODB),$(CHECK_BAD_DIR)/missing.spef,$(CHECK_BAD_DIR)/hold_cells)

# ------------------------------------------------------------------------------
# Stops of the late stages
# ------------------------------------------------------------------------------

# The databases and timing lists of FLOW_WORK are read only. The sessions
# write into a flow folder of their own, STOPS_WORK.
STOPS_ROUTE_ODB  ?= $(FLOW_RESULTS)/5_2_route.odb
STOPS_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
STOPS_FILL_ODB   ?= $(FLOW_RESULTS)/6_1_fill.odb
STOPS_FILL_SPEF  ?= $(FLOW_RESULTS)/6_eco.spef
STOPS_LISTS      ?= $(FLOW_REPORTS)
STOPS_WORK       ?= build/flow_stops
STOPS_BAD_DIR    ?= $(CHECK_BAD_DIR)/flow_stops

STOPS_RUN = env BAD_DIR=$(abspath $(STOPS_BAD_DIR)) ROUTE_ODB=$(STOPS_ROUTE_ODB) \
  PLACED_ODB=$(STOPS_PLACED_ODB) FILL_ODB=$(STOPS_FILL_ODB) FILL_SPEF=$(STOPS_FILL_SPEF) \
  LISTS_DIR=$(STOPS_LISTS) \
  $(subst WORK_HOME=$(abspath $(FLOW_WORK)),WORK_HOME=$(abspath $(STOPS_WORK)),$(ORFS_RUN))

# $(1) stop, $(2) message, $(3) extra settings of the run
flow_stop = scripts/expect_failure.sh "$(2)" \
  $(STOPS_RUN) $(3) STOP=$(1) RUN_SCRIPT=$(abspath scripts/flow_stops.tcl) RUN_LOG_NAME_STEM=stop_$(1)

.PHONY: flow-stops-demo

# Each stop of the post-route and final stages, the threshold recovery and
# the corner sessions must end its session on its damaged input with its own
# message. FLW-0998, FLW-0883 and FLW-0910 need a session that ends well
# without its output, which the real tool does not do on any input: there a
# hook that exits, or /bin/true for the extraction, stands in for the session.
flow-stops-demo:
	mkdir -p $(STOPS_BAD_DIR)
	$(STOPS_RUN) RUN_SCRIPT=$(abspath scripts/make_bad_flow_stops.tcl) RUN_LOG_NAME_STEM=make_bad_flow_stops
	$(call flow_stop,899,[ERROR FLW-0899] ROUTE_ECO_ROUTE is partial,ROUTE_ECO_ROUTE=partial)
	$(call flow_stop,997,[ERROR FLW-0997] The extraction session failed)
	$(call flow_stop,998,[ERROR FLW-0998] The extraction session wrote no SPEF)
	$(call flow_stop,884,[ERROR FLW-0884] A timing session failed)
	$(call flow_stop,883,[ERROR FLW-0883] The timing session at slow wrote no summary or endpoint list)
	$(call flow_stop,898,[ERROR FLW-0898] Unparsed line in $(abspath $(STOPS_BAD_DIR))/short_endpoint.endpoints.slow: slow setup u_packet_fifo/stray_pin)
	$(call flow_stop,897,[ERROR FLW-0897] The endpoint list $(abspath $(STOPS_BAD_DIR))/fast_endpoints_lost.endpoints lacks a corner)
	$(call flow_stop,957,[ERROR FLW-0957] Unparsed line in $(abspath $(STOPS_BAD_DIR))/unknown_summary.timing.typical: tns typical setup -1234.5)
	$(call flow_stop,958,[ERROR FLW-0958] The timing summary $(abspath $(STOPS_BAD_DIR))/fast_worst_lost.timing lacks a corner)
	$(call flow_stop,950,[ERROR FLW-0950] Setup or hold is under the exit margins)
	$(call flow_stop,869,[ERROR FLW-0869] No timing object for stop_driver?1/Y)
	$(call flow_stop,892,[ERROR FLW-0892])
	$(call flow_stop,940,[ERROR FLW-0940] No setup path was found at the slow corner)
	$(call flow_stop,910,[ERROR FLW-0910] The extraction session wrote no)
	$(call flow_stop,880,[ERROR FLW-0880] A timing session failed)
	$(call flow_stop,879,[ERROR FLW-0879] The timing session at fast wrote no summary)
	$(call flow_stop,878,[ERROR FLW-0878] Unparsed line in $(abspath $(STOPS_BAD_DIR))/unknown_final_line.timing.slow: slack_total slow -1.0)
	$(call flow_stop,877,[ERROR FLW-0877] The timing summaries $(abspath $(STOPS_BAD_DIR))/typical_worst_lost.timing.* lack a corner)
	$(call flow_stop,956,[ERROR FLW-0956] Setup 13.75 ps or hold 0.40 ps is under 1 ps after the final stage)
	$(call flow_stop,909,[ERROR FLW-0909] 1 nets lost their wires in the threshold swaps)
	$(call flow_stop,857,[ERROR FLW-0857] 1 nets lost their wires in the threshold recovery)
	$(call flow_stop,850,[ERROR FLW-0850] The RVT LEF gave no RVT masters)
	$(call flow_stop,851,[ERROR FLW-0851] No RVT view $(abspath $(STOPS_BAD_DIR))/lvt_alone/)
	$(call flow_stop,860,[ERROR FLW-0860] The corner session wrote no endpoint list)
	$(call flow_stop,861,[ERROR FLW-0861] Unparsed line in)
	$(call flow_stop,863,[ERROR FLW-0863] Missed endpoint u_retired_stage/q_reg/D is not in this session)
