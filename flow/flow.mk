# ==============================================================================
# flow.mk
# Platform, synthesis, floorplan and placement targets
# ==============================================================================

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set; it must point at the ORFS flow folder)
endif

FLOW_THREADS   ?= 4
HEADER_COLUMNS ?= 96
FLOW_WORK      ?= build/ruse_ish

PLATFORM_OUT   := build/platform/asap7_m7
FLOW_RESULTS    = $(abspath $(FLOW_WORK))/results/asap7/ruse_ish/base
FLOW_REPORTS    = $(abspath $(FLOW_WORK))/reports/asap7/ruse_ish/base

# The platform sets DONT_USE_CELLS with '=', so the list goes on make's command
# line. DFFHQx4 has no scan twin. RVT is barred from synthesis and the stock
# repairs, which would take it (synthesis mapped 42,429 of 59,018 cells to
# RVT when it was open). Threshold recovery lifts the bar with unset_dont_use
# or swaps to RVT by name.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# ORFS' stage rules are not safe under a parallel make, so it always runs
# serially, also when CI runs the bench beside it.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  PLATFORM_DIR=$(abspath $(PLATFORM_OUT)) \
  NUM_CORES=$(FLOW_THREADS) \
  HEADER_COLUMNS=$(HEADER_COLUMNS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(RTL_FILES),RTL_FILES="$(abspath $(RTL_FILES))")

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: platform synth floorplan place place-gp

platform:
	tclsh flow/platform/make_platform.tcl $(PLATFORM_OUT)

synth: platform
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Global placement alone, with the chains stitched
place-gp: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

# Clock tree, routing and the final database with its GDS
.PHONY: cts grt route final

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: grt
	$(ORFS) route

final: route
	$(ORFS) finish

# ------------------------------------------------------------------------------
# Placed design reports and checks
# ------------------------------------------------------------------------------

# The scripts run in the flow's own environment through ORFS' run target. With
# pipefail, their exit status survives the log tee of that target.
ORFS_RUN = $(ORFS) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" run

.PHONY: place-report place-check place-check-demo

place-report: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb REPORT_DIR=$(FLOW_REPORTS) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/scripts/report_placed.tcl) RUN_LOG_NAME_STEM=report_placed

place-check: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# A copy of the placed database with FM0 turned to R180 must fail the check.
place-check-demo: place
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_RESULTS)/3_place_flipped.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/scripts/make_bad_placement.tcl) RUN_LOG_NAME_STEM=make_bad_placement
	! PLACED_ODB=$(FLOW_RESULTS)/3_place_flipped.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_flipped

# One ORFS target without its prerequisites, to restart a single stage on the
# databases at hand (make orfs-do-5_3_fillcell)
orfs-%:
	$(ORFS) $*
