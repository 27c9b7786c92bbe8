# ==============================================================================
# views.mk
# Hand-off views of the finished block
# ==============================================================================

VIEWS_DIR        ?= $(FLOW_WORK)/views
VIEWS_WORK       ?= $(FLOW_WORK)/views_work
VIEWS_ODB        ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_STAGE      ?= final
VIEWS_CORNERS    := slow typical fast
VIEWS_MODES      := func shift

# An unrouted database has no wires to extract. VIEWS_PARASITICS = placement
# takes the placement estimate instead, which is good for trying the scripts
# and never for a hand-off.
VIEWS_PARASITICS ?= extract

VIEWS_SCRIPTS := $(abspath flow/views)
VIEW          := $(VIEWS_DIR)/ruse_ish
VIEWS_BAD_DIR := $(VIEWS_WORK)/damaged

VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_supply.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef $(VIEW)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc $(VIEW)_$(mode)_resolved.sdc)

# Every session runs in the flow's environment, which supplies the corner
# lists, the extraction rules and the platform paths. The settings go on the
# flow's command line, where they override the relative paths that reach it
# from this one. The flow itself has no typical corner, so its Liberty list
# is made here from the platform's.
VIEWS_SETTINGS = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  VIEWS_PARASITICS=$(VIEWS_PARASITICS) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

VIEWS_RUN = $(ORFS_RUN) $(VIEWS_SETTINGS)

.PHONY: views views-check views-check-demo

# The flow's own final database is brought up to date first. A database named
# by VIEWS_ODB is taken as it stands, with VIEWS_STAGE left empty.
views: $(VIEWS_STAGE) .WAIT $(VIEW_FILES)
	$(MAKE) --no-print-directory views-check
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(VIEW).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	test -s $<
	cp $< $@

$(VIEW).lef: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_abstract.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) VIEWS_LEF=$(abspath $@) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_lef

$(VIEW).v $(VIEW)_supply.v &: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_netlist.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) VIEWS_NETLIST=$(abspath $(VIEW).v) VIEWS_SUPPLY_NETLIST=$(abspath $(VIEW)_supply.v) \
	  RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_netlist.tcl RUN_LOG_NAME_STEM=views_netlist

# ------------------------------------------------------------------------------
# Parasitics and timing models
# ------------------------------------------------------------------------------

$(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef) &: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_spef.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_spef.tcl RUN_LOG_NAME_STEM=views_spef

# The models are written without set_driving_cell. write_timing_model adds
# the BUFx8 on the clock ports into every arc, and the BUFx4 on the inputs
# belongs to the top, which times its own drivers into the block's pins.
$(VIEWS_WORK)/ruse_ish_func_model.sdc: flow/ruse_ish_func.sdc
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@
	grep -q 'create_clock' $@

$(VIEW)_%.lib: $(VIEW)_%.spef $(VIEWS_WORK)/ruse_ish_func_model.sdc $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_liberty.tcl
	$(VIEWS_RUN) VIEWS_CORNER=$* VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/ruse_ish_func_model.sdc \
	  RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$*

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

$(VIEW)_%.sdc: flow/ruse_ish_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The same constraints as the tool holds them after reading, with every
# at_mean_arrival resolved to its reference pin.
$(VIEW)_%_resolved.sdc: flow/ruse_ish_%.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef) \
    $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_sdc.tcl
	$(VIEWS_RUN) VIEWS_MODE=$* VIEWS_SDC=$(abspath $<) VIEWS_RESOLVED_SDC=$(abspath $@) \
	  RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$*

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# $(1) view under check, $(2) log name, $(3) supply netlist or mode
views_check_gds     = $(CHECK_PYTHON) $(VIEWS_SCRIPTS)/check_gds.py $(1) $(VIEWS_GDS) --design ruse_ish
views_check_lef     = $(VIEWS_RUN) VIEWS_LEF=$(abspath $(1)) \
  RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_lef.tcl RUN_LOG_NAME_STEM=$(2)
views_check_netlist = $(VIEWS_RUN) VIEWS_NETLIST=$(abspath $(1)) VIEWS_SUPPLY=$(3) \
  RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_netlist.tcl RUN_LOG_NAME_STEM=$(2)
views_check_spef    = $(VIEWS_RUN) VIEWS_SPEF=$(abspath $(1)) VIEWS_NETLIST=$(abspath $(VIEW).v) \
  RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_spef.tcl RUN_LOG_NAME_STEM=$(2)
views_check_liberty = env DESIGN_NAME=ruse_ish VIEWS_LIBERTY_DIR=$(abspath $(1)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
  VIEWS_NETLIST=$(abspath $(VIEW).v) sta -no_init -no_splash -threads $(FLOW_THREADS) -exit $(VIEWS_SCRIPTS)/check_liberty.tcl
views_check_sdc     = $(VIEWS_RUN) VIEWS_RESOLVED_SDC=$(abspath $(1)) VIEWS_MODE=$(3) \
  VIEWS_NETLIST=$(abspath $(VIEW).v) RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_sdc.tcl RUN_LOG_NAME_STEM=$(2)
views_check_router_via = $(VIEWS_SCRIPTS)/check_router_via.sh $(1)

# Every check runs, and the target fails if any of them did
views-check:
	status=0; \
	$(call views_check_gds,$(VIEW).gds) || status=1; \
	$(call check_gds_layers,$(VIEW).gds) || status=1; \
	$(call views_check_lef,$(VIEW).lef,views_check_lef) || status=1; \
	$(call views_check_netlist,$(VIEW).v,views_check_netlist,0) || status=1; \
	$(call views_check_netlist,$(VIEW)_supply.v,views_check_supply_netlist,1) || status=1; \
	$(foreach corner,$(VIEWS_CORNERS),$(call views_check_spef,$(VIEW)_$(corner).spef,views_check_spef_$(corner)) || status=1;) \
	$(call views_check_liberty,$(VIEWS_DIR)) || status=1; \
	$(foreach mode,$(VIEWS_MODES),$(call views_check_sdc,$(VIEW)_$(mode)_resolved.sdc,views_check_sdc_$(mode),$(mode)) || status=1;) \
	$(call views_check_router_via,$(VIEW_FILES)) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------------------

# Each check must fail on a copy of its view with one fault: an M8 box in the
# GDS, a pin dropped from the LEF, an instance left out of each netlist, a net
# left out of the SPEF, one setup arc of the typical model turned into another
# kind, a port name unknown to the netlist in the constraints, and the
# router's via in the LEF. The netlist check must also tell an RVT cell from
# its LVT twin.
views-check-demo:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)/liberty
	$(CHECK_PYTHON) scripts/make_bad_gds.py $(VIEW).gds $(VIEWS_BAD_DIR)/m8_rectangle.gds --tech $(CHECK_TECH)
	scripts/expect_failure.sh "differs from" \
	  $(call views_check_gds,$(VIEWS_BAD_DIR)/m8_rectangle.gds)
	awk '/^  PIN pkt_in_tdata\[7\]$$/ { skip = 1 } !skip { print } /^  END pkt_in_tdata\[7\]$$/ { skip = 0 }' \
	  $(VIEW).lef > $(VIEWS_BAD_DIR)/missing_pin.lef
	scripts/expect_failure.sh "port pkt_in_tdata[7] has no pin" \
	  $(call views_check_lef,$(VIEWS_BAD_DIR)/missing_pin.lef,views_check_lef_damaged)
	awk '/ scan_in_3_buffer \(/ { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' \
	  $(VIEW).v > $(VIEWS_BAD_DIR)/missing_instance.v
	scripts/expect_failure.sh "missing from the netlist: scan_in_3_buffer" \
	  $(call views_check_netlist,$(VIEWS_BAD_DIR)/missing_instance.v,views_check_netlist_damaged,0)
	awk '/ scan_in_3_buffer \(/ { skip = 1 } !skip { print } skip && /\);/ { skip = 0 }' \
	  $(VIEW)_supply.v > $(VIEWS_BAD_DIR)/missing_instance_supply.v
	scripts/expect_failure.sh "missing from the netlist: scan_in_3_buffer" \
	  $(call views_check_netlist,$(VIEWS_BAD_DIR)/missing_instance_supply.v,views_check_supply_netlist_damaged,1)
	sed '0,/^ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_R /' $(VIEW).v > $(VIEWS_BAD_DIR)/rvt_twin.v
	scripts/expect_failure.sh "is BUFx2_ASAP7_75t_R in the netlist, BUFx2_ASAP7_75t_L in the database" \
	  $(call views_check_netlist,$(VIEWS_BAD_DIR)/rvt_twin.v,views_check_netlist_rvt_twin,0)
	awk '/^\*D_NET / && ++nets == 100 { skip = 1 } skip && /^\*END/ { skip = 0; next } !skip { print }' \
	  $(VIEW)_slow.spef > $(VIEWS_BAD_DIR)/missing_net.spef
	scripts/expect_failure.sh "not in the SPEF" \
	  $(call views_check_spef,$(VIEWS_BAD_DIR)/missing_net.spef,views_check_spef_damaged)
	cp $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib) $(VIEWS_BAD_DIR)/liberty
	sed -i '0,/timing_type : setup_rising;/s//timing_type : combinational;/' $(VIEWS_BAD_DIR)/liberty/ruse_ish_typical.lib
	scripts/expect_failure.sh "typical has" \
	  $(call views_check_liberty,$(VIEWS_BAD_DIR)/liberty)
	sed 's/get_ports {pkt_in_tdata\[0\]}/get_ports {pkt_in_tdata[512]}/' $(VIEW)_func_resolved.sdc \
	  > $(VIEWS_BAD_DIR)/unknown_port.sdc
	scripts/expect_failure.sh "pkt_in_tdata[512]" \
	  $(call views_check_sdc,$(VIEWS_BAD_DIR)/unknown_port.sdc,views_check_sdc_damaged,func)
	{ cat $(VIEW).lef; printf 'VIA VIA9Pad_ROUTER DEFAULT\n  LAYER V9 ;\n    RECT -0.02 -0.02 0.02 0.02 ;\nEND VIA9Pad_ROUTER\n'; } \
	  > $(VIEWS_BAD_DIR)/router_via.lef
	scripts/expect_failure.sh "VIA9Pad_ROUTER" \
	  $(call views_check_router_via,$(VIEWS_BAD_DIR)/router_via.lef)
