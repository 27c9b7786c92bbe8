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
