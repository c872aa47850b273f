# Lympstone-WMR

Lympstone-WMR is the NVMe-over-RDMA write mirror of one 200G front-end port of a
dual-controller flash-array controller. It checks each RDMA READ response against
its queue pair's expected PSN, writes the data to the local write buffer over a
256-bit AXI4 master, mirrors it to the peer controller as RDMA WRITEs, and posts a
16-byte completion once the local write responses and the peer ACK are both in.
It also carries the flash back end's 512-bit bus from its north edge to its south
edge through two register stages. It is one flat ASAP7 block, `lympstone_wmr`,
with eight SRAM macros, timed at 937.5 MHz (SS, 0.63 V, 100 C) in the modes
`func_200g`, `func_100g` and `scan_shift`.

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement are in; clock trees, routing, GDS and the full sign-off run are
the next work (see Status).

![placed layout](runs/placed.png)

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| local write rate, 4 KB responses | at least 1000 beats per kcycle | 1000 | bench `test=workload` | FIGURES_COMMIT |
| mirror rate | at least 1000 beats per kcycle | 1000 | bench `test=workload` | FIGURES_COMMIT |
| mirror latency, first beat to first beat | at most 12 core cycles | 9 | bench `test=workload` | FIGURES_COMMIT |
| full rate at FABRIC_FIFO_DEPTH 5 and 7 | 1000 / 1000 | 1000 / 1000 at both | `make depth` | FIGURES_COMMIT |
| two-beat unaligned response rate (bound, DR-12) | 711 derived | 711 | bench `test=short_unaligned` | FIGURES_COMMIT |
| cells at synthesis | about 50,000 planned | 70,804 (depth 6) | `runs/first_placement.rst` | 04916ac |
| outline | 1.6 : 1 at 48% | 255.3 x 159.6 um at 48.2% | `runs/first_placement.rst` | 04916ac |
| placed core_a WNS (SS, OCV, before repair) | within about 5% of the period (-53 ps) | -72.6 ps | `runs/first_placement.rst` | 04916ac |
| placed fabric WNS (SS, OCV, before repair) | within about 5% (-50 ps) | -48.4 ps | `runs/first_placement.rst` | 04916ac |
| setup and hold, all modes, SS and FF | met | not yet routed | | |
| insertion delay, skew | 350 ps, 80 ps | not yet measured | | |
| SLVT share | at most 35% of cells | 6.7% placed | `runs/first_placement.rst` | 04916ac |
| static IR drop | 3% per rail | not yet run | | |

## Status

Closed: the specification, interface and review documents under `doc/`; the full
RTL under `rtl/`; the testbench (12 runs, all passing, with line and branch coverage
above 90%); the mutant check; the three mode constraints; the flow through placement
with scan flops, clock gates and 16 stitched chains; the floorplan rule script.

Open: clock trees, routing, GDS and the full `signoff run`; the scan shift
simulation through every chain; the four-state reset simulation; the per-queue-pair
flush (second-review case R2-5, stated in the specification as planned work).
Every miss of a full run will be listed in `signoff/pending` with its figure.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/lympstone_wmr.toml --only lock,design,bench,coverage,mutants`,
the reference-model tests, the clock-mux shift check, the flow through global
placement with its constraint and supply checks, `signoff run --early` on the placed
database, and `scripts/check_floorplan.py` on it. Other targets: `make model` (the
Murphi models, outside CI), `make depth` (workload at FIFO depths 5 and 7),
`make -f flow/flow.mk synth floorplan place`.

Tools that the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with read_slang, OpenROAD, Verilator, KLayout, Python 3 with pytest, and
rumur for `make model`. `build/` holds every generated file and is not committed.

The block is flat, so no flat-timing script across levels is needed.
