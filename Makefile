# ==============================================================================
# Makefile
# Ruse-ISH build, checks and hand-off views
# ==============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG     := signoff/ruse_ish.toml
NUM_CORES  ?= 8
SIGNOFF    ?= signoff
# Extra arguments of the sign-off run of 'make signoff', such as --record
SIGNOFF_ARGS ?=

.PHONY: all sim mutants lint fourstate early check-floorplan ci signoff

all: final views

-include flow/flow.mk
-include flow/checks.mk
-include flow/views.mk

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

sim:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/sim

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(NUM_CORES) --out build/signoff/mutants

# Port-only views of the kit cells that the RTL instantiates
build/lint/kit_stubs.v:
	mkdir -p $(@D)
	printf '%s\n' \
	  '/* verilator lint_off DECLFILENAME */' '/* verilator lint_off UNUSEDSIGNAL */' '/* verilator lint_off UNDRIVEN */' \
	  'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule' \
	  'module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule' \
	  'module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in); endmodule' > $@

lint: build/lint/kit_stubs.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module ruse_ish \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $<

fourstate:
	scripts/check_fourstate.sh build/fourstate

# No asynchronously asserted reset may reach a synchronous input
.PHONY: check-reset-tree
check-reset-tree:
	scripts/check_reset_tree.sh build/reset_tree

# ------------------------------------------------------------------------------
# Own checks on the placed design
# ------------------------------------------------------------------------------

GP_ODB  = $(FLOW_RESULTS)/3_3_place_gp.odb
GP_SDC  = $(FLOW_RESULTS)/2_floorplan.sdc
BAD_DIR = build/bad_inputs

.PHONY: check-flow check-flow-demo early

# Constraints, macros and supplies of the global placement
check-flow: place-gp
	UNLEGALIZED=1 PLATFORM_DIR=$(PLATFORM_OUT) PLACED_ODB=$(GP_ODB) SDC=$(GP_SDC) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_flow.tcl

# Each damaged input must fail check-flow with its own message
check-flow-demo: place-gp
	mkdir -p $(BAD_DIR)
	PLACED_ODB=$(GP_ODB) BAD_DIR=$(BAD_DIR) openroad -no_init -exit scripts/make_bad_flow_inputs.tcl
	grep -v '^set_input_delay .*pkt_in_' $(GP_SDC) > $(BAD_DIR)/no_input_delay.sdc
	{ cat $(GP_SDC); echo 'set_false_path -from [get_ports no_such_port]'; } > $(BAD_DIR)/stray_name.sdc
	scripts/expect_failure.sh "unconstrained endpoints" env UNLEGALIZED=1 PLATFORM_DIR=$(PLATFORM_OUT) \
	  PLACED_ODB=$(GP_ODB) SDC=$(BAD_DIR)/no_input_delay.sdc openroad -no_init -exit scripts/check_flow.tcl
	scripts/expect_failure.sh "no_such_port" env UNLEGALIZED=1 PLATFORM_DIR=$(PLATFORM_OUT) \
	  PLACED_ODB=$(GP_ODB) SDC=$(BAD_DIR)/stray_name.sdc openroad -no_init -exit scripts/check_flow.tcl
	scripts/expect_failure.sh "overlap" env UNLEGALIZED=1 PLATFORM_DIR=$(PLATFORM_OUT) \
	  PLACED_ODB=$(BAD_DIR)/macro_overlap.odb SDC=$(GP_SDC) openroad -no_init -exit scripts/check_flow.tcl
	scripts/expect_failure.sh "is not on a POWER net" env UNLEGALIZED=1 PLATFORM_DIR=$(PLATFORM_OUT) \
	  PLACED_ODB=$(BAD_DIR)/supply_open.odb SDC=$(GP_SDC) openroad -no_init -exit scripts/check_flow.tcl

# Constraints and taps of the global placement, by the sign-off command
early: place-gp
	$(SIGNOFF) run $(CONFIG) --early $(GP_ODB) --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci ci-function ci-layout

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function
	$(MAKE) fourstate
	$(MAKE) fourstate-demo
	$(MAKE) check-reset-tree-demo
	$(MAKE) check-reset-tree

ci-layout:
	$(MAKE) FLOW_THREADS=8 check-flow
	$(MAKE) FLOW_THREADS=8 early
	$(MAKE) FLOW_THREADS=8 place-check-gp
	$(MAKE) FLOW_THREADS=8 check-flow-demo
	$(MAKE) FLOW_THREADS=8 place-check-gp-demo

ci:
	$(MAKE) -j2 ci-function ci-layout

# Floorplan and scan targets held on the global placement
.PHONY: place-check-gp
place-check-gp: place-gp
	UNLEGALIZED=1 PLACED_ODB=$(GP_ODB) \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_gp

# The four-state check must fail on RTL whose drain count has no reset
.PHONY: fourstate-demo
fourstate-demo:
	scripts/expect_failure.sh "FOURSTATE FAIL" env FAULT_PATCH=tests/faults/fourstate_count_without_reset.patch \
	  scripts/check_fourstate.sh build/fourstate_fault

# The reset tree check must fail on RTL whose crossbar takes the asynchronous
# reset output as a synchronous reset
.PHONY: check-reset-tree-demo
check-reset-tree-demo:
	scripts/expect_failure.sh "RESET_TREE FAIL" env FAULT_PATCH=tests/faults/reset_tree_async_reset.patch \
	  scripts/check_reset_tree.sh build/reset_tree_fault

# ------------------------------------------------------------------------------
# Layout picture for the README
# ------------------------------------------------------------------------------

.PHONY: picture
picture:
	openroad -python -exit scripts/layout_picture.py $(FLOW_RESULTS)/6_final.odb runs/layout_routed.png 1000

# A copy with FM0 turned to R180 must fail the floorplan check
.PHONY: place-check-gp-demo
place-check-gp-demo: place-gp
	mkdir -p $(BAD_DIR)
	PLACED_ODB=$(GP_ODB) BAD_ODB=$(abspath $(BAD_DIR))/macro_flipped.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/scripts/make_bad_placement.tcl) RUN_LOG_NAME_STEM=make_bad_placement_gp
	scripts/expect_failure.sh "FLOORPLAN CHECK FAILED" env UNLEGALIZED=1 PLACED_ODB=$(abspath $(BAD_DIR))/macro_flipped.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(abspath flow/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_flipped

# ------------------------------------------------------------------------------
# Scan shift through every chain, and a cut chain and an RVT flip-flop
# without its model that must fail
# ------------------------------------------------------------------------------

.PHONY: scan-shift
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
scan-shift:
	scripts/check_scan_shift.sh $(SCAN_ODB)
	scripts/check_scan_shift.sh --demo-break $(SCAN_ODB)
	scripts/check_scan_shift.sh --demo-rvt $(SCAN_ODB)

# ------------------------------------------------------------------------------
# Windows and markers of one sign-off DRC draw
# ------------------------------------------------------------------------------

# DRC_DIR is the drc folder of a sign-off run, such as one of
# 'signoff run ... --only drc --seed N --out build/signoff/drc_seedN'
DRC_DIR ?= build/signoff/ruse_ish/drc
DRC_BAD_DIR = build/drc_windows_bad

.PHONY: drc-windows drc-windows-demo
drc-windows:
	$(or $(PYTHON_EXE),python3) scripts/drc_windows.py $(DRC_DIR)

# The listing must fail on a marker line that it cannot read
drc-windows-demo:
	rm -rf $(DRC_BAD_DIR)
	mkdir -p $(DRC_BAD_DIR)
	cp $(DRC_DIR)/window0.gds $(DRC_BAD_DIR)/
	head -n 3 $(DRC_DIR)/violations.txt > $(DRC_BAD_DIR)/violations.txt
	echo 'M1.S.2 1.0 2.0' >> $(DRC_BAD_DIR)/violations.txt
	scripts/expect_failure.sh "unparsed line" $(or $(PYTHON_EXE),python3) scripts/drc_windows.py $(DRC_BAD_DIR)

# ------------------------------------------------------------------------------
# Sign-off of the routed block
# ------------------------------------------------------------------------------

# The sign-off command and each own check run even when an earlier one fails,
# and the target fails if any of them did.
.PHONY: signoff
signoff: final views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) --out build/signoff/ruse_ish || status=1; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) check-layout-demo || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) fourstate-demo || status=1; \
	$(MAKE) check-reset-tree || status=1; \
	$(MAKE) check-reset-tree-demo || status=1; \
	exit $$status
