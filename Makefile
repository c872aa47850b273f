SIGNOFF_CONFIG := signoff/lympstone_wmr.toml
FLOW_CORES ?= 8
PLACED_ODB = build/flow/results/asap7/lympstone_wmr/base/3_3_place_gp.odb

.PHONY: ci bench function reference clock-mux reset-xsim random-start scan-shift model depth early floorplan-check signoff own-checks unit-synth unit-size handoff handoff-check rate-switch-sdf

ci: function reference clock-mux reset-xsim random-start ci-flow early floorplan-check scan-shift

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FLOW_CORES) --out build/signoff/function

reference:
	python3 -m pytest -q tests/test_reference.py

clock-mux:
	python3 tests/clock_mux_scan.py

reset-xsim:
	python3 tests/reset_xsim.py

random-start:
	python3 tests/random_start.py

scan-shift: ci-flow
	python3 tests/scan_shift.py --odb $(PLACED_ODB)

model:
	$(MAKE) -C model model

depth:
	python3 tests/depth_sim.py

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: ci-flow
	openroad -python -exit scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk --global-placement

# sign-off from a clean checkout: the flow to GDS, the command in full, then
# the project's own checks on the routed database
FINAL_RESULTS = build/flow/results/asap7/lympstone_wmr/eco

signoff:
	$(MAKE) -f flow/flow.mk place FLOW_CORES=$(FLOW_CORES)
	$(MAKE) -f flow/flow.mk cts grt route final eco FLOW_CORES=$(FLOW_CORES)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

CLOCK_MODES = func_200g func_100g scan_shift

own-checks:
	status=0; \
	python3 tests/reset_xsim.py || status=1; \
	python3 tests/depth_sim.py || status=1; \
	$(MAKE) -f flow/flow.mk clock-report FLOW_VARIANT=eco REPORT_ODB=6_final.odb REPORT_SPEF=$(abspath $(FINAL_RESULTS))/6_final.spef REPORT_MODES="$(CLOCK_MODES)" || status=1; \
	$(MAKE) -f flow/flow.mk clock-report FLOW_VARIANT=eco REPORT_ODB=6_final.odb REPORT_SPEF=$(abspath $(FINAL_RESULTS))/6_final.spef REPORT_MODES="$(CLOCK_MODES)" REPORT_CORNER=FF || status=1; \
	$(MAKE) -f flow/flow.mk pulse-width || status=1; \
	$(MAKE) -f flow/flow.mk stage-report FLOW_VARIANT=eco STAGE=6_final STAGE_SPEF=$(abspath $(FINAL_RESULTS))/6_final.spef || status=1; \
	openroad -python -exit scripts/check_floorplan.py --odb $(FINAL_RESULTS)/6_final.odb --config flow/config.mk || status=1; \
	openroad -python -exit scripts/check_spares.py --odb $(FINAL_RESULTS)/6_final.odb --config flow/config.mk || status=1; \
	python3 tests/scan_shift.py --odb $(FINAL_RESULTS)/6_final.odb || status=1; \
	exit $$status

# cells and flops of each unit in the synthesised netlist, beside a second
# synthesis that keeps the units as modules, as the specification's cell
# count table
SYNTH_NETLIST ?= build/flow/results/asap7/lympstone_wmr/base/1_2_yosys.v
UNIT_NETLIST ?= build/flow/results/asap7/lympstone_wmr/units/1_2_yosys.v

unit-synth:
	$(MAKE) -f flow/flow.mk synth FLOW_VARIANT=units SYNTH_SCRIPT=$(CURDIR)/scripts/unit_synth.tcl

unit-size:
	python3 scripts/unit_size.py $(SYNTH_NETLIST) --kept $(UNIT_NETLIST) --rst

# the rate switch on the routed database with SDF delays at SS and FF:
# make rate-switch-sdf SWITCH_RESULTS=<results folder> [SWITCH_SPEF=...]
rate-switch-sdf:
	$(MAKE) -f flow/flow.mk switch-sdf
	status=0; \
	for corner in SS FF; do python3 tests/rate_switch_sdf.py --corner $$corner || status=1; done; \
	exit $$status

# views for chip integration, from a routed database and the sign-off run's
# parasitics of it: make handoff HANDOFF_RESULTS=... HANDOFF_PARASITICS=...
HANDOFF_RESULTS ?= $(FINAL_RESULTS)
HANDOFF_PARASITICS ?= build/signoff/full/parasitics
HANDOFF = $(MAKE) --no-print-directory -f flow/handoff/handoff.mk \
	HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

handoff:
	rm -rf build/handoff
	$(HANDOFF) -j 4 all

# CHECK_LEF=... checks another abstract against the DEF
handoff-check:
	$(HANDOFF) check

include flow/flow.mk
