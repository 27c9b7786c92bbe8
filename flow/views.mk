# ==============================================================================
# views.mk
# Hand-off views of the finished block
# ==============================================================================

VIEWS_DIR        ?= $(FLOW_WORK)/views
VIEWS_WORK       ?= $(FLOW_WORK)/views_work
VIEWS_ODB        ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS        ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_STAGE      ?= final
VIEWS_CORNERS    := slow fast
VIEWS_MODES      := func shift

# An unrouted database has no wires to extract. VIEWS_PARASITICS = placement
# takes the placement estimate instead, which is good for trying the scripts
# and never for a hand-off.
VIEWS_PARASITICS ?= extract

VIEWS_SCRIPTS := $(abspath flow/views)
VIEW          := $(VIEWS_DIR)/ruse_ish

VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).spef $(VIEW)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEW)_$(mode).sdc $(VIEW)_$(mode)_resolved.sdc)

# Every session runs in the flow's environment, which supplies the corner
# lists, the extraction rules and the platform paths.
VIEWS_ENV = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  VIEWS_PARASITICS=$(VIEWS_PARASITICS)

VIEWS_RUN = $(VIEWS_ENV) $(ORFS_RUN)

.PHONY: views

# The flow's own final database is brought up to date first. A database named
# by VIEWS_ODB is taken as it stands, with VIEWS_STAGE left empty.
views: $(VIEWS_STAGE) .WAIT $(VIEW_FILES)
	VIEWS_LEF=$(abspath $(VIEW).lef) \
	  $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_lef.tcl RUN_LOG_NAME_STEM=views_check_lef
	VIEWS_NETLIST=$(abspath $(VIEW).v) \
	  $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/check_netlist.tcl RUN_LOG_NAME_STEM=views_check_netlist
	DESIGN_NAME=ruse_ish VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
	  sta -no_init -no_splash -threads $(FLOW_THREADS) -exit $(VIEWS_SCRIPTS)/check_liberty.tcl \
	  | tee $(VIEWS_WORK)/views_check_liberty.log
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
	VIEWS_LEF=$(abspath $@) $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_lef

$(VIEW).v: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/write_netlist.tcl
	@mkdir -p $(@D)
	VIEWS_NETLIST=$(abspath $@) $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_netlist.tcl \
	  RUN_LOG_NAME_STEM=views_netlist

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
	VIEWS_CORNER=$* VIEWS_MODEL_SDC=$(abspath $(VIEWS_WORK))/ruse_ish_func_model.sdc \
	  $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_liberty.tcl RUN_LOG_NAME_STEM=views_liberty_$*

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
	VIEWS_MODE=$* VIEWS_SDC=$(abspath $<) VIEWS_RESOLVED_SDC=$(abspath $@) \
	  $(VIEWS_RUN) RUN_SCRIPT=$(VIEWS_SCRIPTS)/write_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$*
