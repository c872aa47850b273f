FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/lympstone_wmr/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/lympstone_wmr/base

# The platform sets DONT_USE_CELLS with '=', so the list goes on make's
# command line. DFFHQx4 has no scan twin. Synthesis must not map to scan
# flops, since the floorplan swaps them in, but from there on repair may
# size them: a weak SDFHx1 that drives a wide select otherwise stays weak
# until the ECO.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

FLOW_VARIANT ?= base

ORFS_WITH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS=
ORFS = $(ORFS_WITH)'$(FLOW_DONT_USE)'

FLOORPLAN_SCRIPTS = $(FLOW_WORK)/floorplan/macro_placement.tcl $(FLOW_WORK)/floorplan/pin_placement.tcl

.PHONY: synth floorplan-scripts floorplan place ci-flow cts grt route final eco clock-report stage-report grt-step pictures pulse-width switch-sdf

# The scan flops are swapped in on the synthesised database, before the
# floorplan reads the SDC. Swapped there, each flop is rebuilt after the
# constraints name its pins, and an exception to those pins loses its -to.
synth:
	$(ORFS_WITH)'$(SYNTH_DONT_USE)' synth
	SWAP_ODB=$(FLOW_RESULTS)/1_synth.odb PROJECT_DIR=$(CURDIR) openroad -exit -no_init flow/scan_swap_synth.tcl

$(FLOORPLAN_SCRIPTS) &: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.py flow/config.mk
	openroad -python -exit flow/floorplan.py --odb $< --config flow/config.mk --out $(FLOW_WORK)/floorplan

floorplan-scripts: synth
	$(MAKE) --no-print-directory -f flow/flow.mk $(FLOORPLAN_SCRIPTS)

floorplan: floorplan-scripts
	$(ORFS) floorplan

# the grid is judged once every cell is legal on a row
place: floorplan-scripts
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=check_grid CI_MODE=grid CI_ODB=3_place.odb
	openroad -python -exit scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --config flow/config.mk

# CI stops after global placement. A name in an SDC that matches nothing
# is only a warning to OpenSTA, so its log is searched for one.
FLOW_MODES = func_200g func_100g scan_shift

ci-flow: floorplan-scripts
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	for mode in $(FLOW_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$$mode CI_MODE=$$mode CI_ODB=3_3_place_gp.odb || exit 1; \
	  if grep -E "STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(FLOW_LOGS)/ci_$$mode.log; then exit 1; fi; \
	done
	openroad -python -exit scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config flow/config.mk --global-placement

# Each stage from the tree on starts from the database that the stage before
# it saved, without checking the RTL again, so that a landed RTL fix does not
# restart synthesis in the middle of a run. Run them in order after place.
cts:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts

grt:
	$(ORFS) do-5_1_grt

route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	$(ORFS) do-finish
	$(ORFS) do-gds

# Timing ECO on the routed database, written as the eco variant's filled
# database, which the final report and the GDS then take up. Each later
# round starts from the round before's extracted database; the third places
# a buffer at any hold endpoint that repair left short.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/lympstone_wmr/eco

eco:
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_RESULTS=$(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_RESULTS=$(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco ECO_RESULTS=$(ECO_RESULTS) ECO_ROUND=3
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds

# insertion delay, skew and SLVT share at SS or FF, one session a mode
REPORT_ODB ?= 4_cts.odb
REPORT_SPEF ?=
REPORT_CORNER ?= SS
REPORT_MODES ?= func_200g func_100g scan_shift

clock-report:
	status=0; \
	for mode in $(REPORT_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$${mode}_$(REPORT_CORNER) \
	    REPORT_MODE=$$mode REPORT_CORNER=$(REPORT_CORNER) REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF) || status=1; \
	done; \
	exit $$status

# slack per clock at both corners, area and cell count of a saved stage
STAGE ?= 4_cts
STAGE_SPEF ?=

stage-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=stage_report_$(STAGE) \
	  STAGE_ODB=$(STAGE).odb STAGE_SDC=$(STAGE).sdc STAGE_SPEF=$(STAGE_SPEF)

# setup slack at global route against the extracted slack of the same netlist
STEP_PATHS ?= 200

grt-step:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/grt_step.tcl RUN_LOG_NAME_STEM=grt_step \
	  STEP_PATHS=$(STEP_PATHS) STEP_SPEF=$(FLOW_RESULTS)/6_final.spef STEP_OUT=$(FLOW_WORK)/grt_step.tsv

# placed, clock tree, congestion and routed pictures
PICTURES = $(FLOW_WORK)/pictures
LAYOUT_IMAGE = openroad -python -exit flow/layout_image.py

pictures:
	mkdir -p $(PICTURES)
	$(LAYOUT_IMAGE) --odb $(FLOW_RESULTS)/3_place.odb --view placed --out $(PICTURES)/placed.png
	$(LAYOUT_IMAGE) --odb $(FLOW_RESULTS)/4_cts.odb --view clock --out $(PICTURES)/cts.png
	$(LAYOUT_IMAGE) --odb $(FLOW_RESULTS)/4_cts.odb --view overflow \
	  --report $(FLOW_WORK)/reports/asap7/lympstone_wmr/base/congestion.rpt --out $(PICTURES)/congestion.png
	klayout -b -r flow/routed_image.py -rd def_file=$(FLOW_RESULTS)/6_final.def -rd out=$(PICTURES)/routed.png

# minimum pulse width of the routed database in each rate mode, one session
# a mode and corner. ASAP7 has one extraction corner, so one SPEF serves all
# three unless a corner's own is named.
PULSE_RESULTS ?= $(ECO_RESULTS)
PULSE_ODB ?= $(PULSE_RESULTS)/6_final.odb
PULSE_SPEF ?= $(PULSE_RESULTS)/6_final.spef
PULSE_SPEF_SS ?= $(PULSE_SPEF)
PULSE_SPEF_FF ?= $(PULSE_SPEF)
PULSE_SPEF_TT ?= $(PULSE_SPEF)
PULSE_MODES ?= func_200g func_100g
PULSE_CORNERS ?= SS FF TT
PULSE_SDC ?=

pulse-width:
	status=0; \
	for mode in $(PULSE_MODES); do \
	  for corner in $(PULSE_CORNERS); do \
	    case $$corner in SS) spef=$(abspath $(PULSE_SPEF_SS));; FF) spef=$(abspath $(PULSE_SPEF_FF));; *) spef=$(abspath $(PULSE_SPEF_TT));; esac; \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/pulse_width.tcl RUN_LOG_NAME_STEM=pulse_width_$${mode}_$${corner} \
	      PULSE_MODE=$$mode PULSE_CORNER=$$corner PULSE_ODB=$(abspath $(PULSE_ODB)) PULSE_SPEF=$$spef PULSE_SDC=$(PULSE_SDC) || status=1; \
	  done; \
	done; \
	exit $$status

# SDF, timing netlist and sampled register clock pins of the routed database
# for the delay-annotated rate switch, one session a corner
SWITCH_RESULTS ?= $(ECO_RESULTS)
SWITCH_ODB ?= $(SWITCH_RESULTS)/6_final.odb
SWITCH_SPEF ?= $(SWITCH_RESULTS)/6_final.spef
SWITCH_DIR ?= $(CURDIR)/build/switch_sdf
SWITCH_CORNERS ?= SS FF

switch-sdf:
	mkdir -p $(SWITCH_DIR)
	status=0; \
	for corner in $(SWITCH_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/switch_sdf.tcl RUN_LOG_NAME_STEM=switch_sdf_$$corner \
	    SWITCH_CORNER=$$corner SWITCH_ODB=$(abspath $(SWITCH_ODB)) SWITCH_SPEF=$(abspath $(SWITCH_SPEF)) \
	    SWITCH_DIR=$(SWITCH_DIR) || status=1; \
	done; \
	exit $$status
