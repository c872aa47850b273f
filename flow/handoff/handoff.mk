HANDOFF_RESULTS ?= build/flow/results/asap7/lympstone_wmr/eco
HANDOFF_PARASITICS ?= build/signoff/full/parasitics
HANDOFF_DIR = build/handoff
HANDOFF_MODES = func_200g func_100g scan_shift
HANDOFF_CORNERS = SS FF
HANDOFF_ODB = $(abspath $(HANDOFF_RESULTS))/6_final.odb

# One thread a session. ORFS loads the platform's Liberty lists, and pipefail
# keeps a failed session from passing through its log's tee.
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(HANDOFF_DIR))/work \
	FLOW_VARIANT=handoff NUM_CORES=1 SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c' \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_PARASITICS=$(abspath $(HANDOFF_PARASITICS)) \
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_SCRIPTS=$(CURDIR)/flow/handoff

VIEWS = $(addprefix $(HANDOFF_DIR)/lympstone_wmr,.lef .v _physical.v)
VIEWS_BY_CORNER = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
SDCS = $(VIEWS_BY_CORNER:%=$(HANDOFF_DIR)/lympstone_wmr_%.sdc)
READBACKS = $(VIEWS_BY_CORNER:%=$(HANDOFF_DIR)/work/%.readback)
SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lympstone_wmr_%.spef)
LIBS = $(VIEWS_BY_CORNER:%=$(HANDOFF_DIR)/lympstone_wmr_%.lib) $(VIEWS_BY_CORNER:%=$(HANDOFF_DIR)/lympstone_wmr_%_early.lib) \
	$(VIEWS_BY_CORNER:%=$(HANDOFF_DIR)/lympstone_wmr_%_async.txt)

.PHONY: all
all: $(HANDOFF_DIR)/lympstone_wmr.gds $(VIEWS) $(HANDOFF_DIR)/lympstone_wmr_pins.txt $(SPEFS) $(SDCS) $(READBACKS) $(LIBS)

$(HANDOFF_DIR)/work:
	mkdir -p $@

# layout as signed off
$(HANDOFF_DIR)/lympstone_wmr.gds: | $(HANDOFF_DIR)/work
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(VIEWS) &: | $(HANDOFF_DIR)/work
	$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/views.tcl RUN_LOG_NAME_STEM=views

$(HANDOFF_DIR)/lympstone_wmr_pins.txt: | $(HANDOFF_DIR)/work
	openroad -python -exit -no_init -no_splash -threads 1 flow/handoff/pin_order.py --odb $(HANDOFF_ODB) --out $@

# The sign-off run's parasitics are handed off, since its timing was signed
# off with them: it extracts the layout afresh with its own via resistances,
# one file a corner. ASAP7 has one set of extraction rules, so the corners
# carry the same values; the flow's 6_final.spef is one file for all corners.
$(HANDOFF_DIR)/lympstone_wmr_%.spef: | $(HANDOFF_DIR)/work
	cp $(HANDOFF_PARASITICS)/$*.spef $@

# constraints, timing views, budgets of the asynchronous inputs and the
# constraints read back, one session a mode and corner
define by_corner
$(HANDOFF_DIR)/lympstone_wmr_$(1)_$(2).sdc: | $(HANDOFF_DIR)/work
	$$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(1)_$(2) \
	  HANDOFF_MODE=$(1) HANDOFF_CORNERS=$(2)

$(HANDOFF_DIR)/lympstone_wmr_$(1)_$(2).lib $(HANDOFF_DIR)/lympstone_wmr_$(1)_$(2)_early.lib \
$(HANDOFF_DIR)/lympstone_wmr_$(1)_$(2)_async.txt &: $(HANDOFF_DIR)/lympstone_wmr_$(1)_$(2).sdc
	$$(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_model.tcl RUN_LOG_NAME_STEM=lib_$(1)_$(2) \
	  HANDOFF_MODE=$(1) HANDOFF_CORNERS=$(2)

$(HANDOFF_DIR)/work/$(1)_$(2).readback: $(HANDOFF_DIR)/lympstone_wmr_$(1)_$(2).sdc $(HANDOFF_DIR)/lympstone_wmr.v
	$$(HANDOFF_ORFS) run OPENROAD_CMD='sta -no_init -exit' RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc_readback.tcl \
	  RUN_LOG_NAME_STEM=readback_$(1)_$(2) HANDOFF_MODE=$(1) HANDOFF_CORNERS=$(2)
	touch $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call by_corner,$(mode),$(corner)))))

# check of the views: abstract against DEF and GDS, Liberty against flat
# timing
orfs_value = $(shell $(HANDOFF_ORFS) print-$(1) | sed -n 's/^$(1): //p')
CHECK_LEF ?=
CHECK_ARGS ?=

.PHONY: check
check: export SLOW_LIB_FILES = $(call orfs_value,SLOW_LIB_FILES)
check: export FAST_LIB_FILES = $(call orfs_value,FAST_LIB_FILES)
check: export PLATFORM_DIR = $(call orfs_value,PLATFORM_DIR)
check: export TECH_LEF = $(call orfs_value,TECH_LEF)
check:
	$(call orfs_value,PYTHON_EXE) scripts/check_handoff.py --views $(HANDOFF_DIR) --results $(HANDOFF_RESULTS) \
	  $(if $(CHECK_LEF),--lef $(CHECK_LEF)) $(CHECK_ARGS)
