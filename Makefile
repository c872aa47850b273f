SIGNOFF_CONFIG := signoff/lympstone_wmr.toml
FLOW_CORES ?= 8
PLACED_ODB = build/flow/results/asap7/lympstone_wmr/base/3_3_place_gp.odb

.PHONY: ci bench function reference clock-mux reset-xsim scan-shift model depth early floorplan-check

ci: function reference clock-mux reset-xsim ci-flow early floorplan-check scan-shift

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

include flow/flow.mk
