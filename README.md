# Lympstone-WMR

Lympstone-WMR is the NVMe-over-RDMA write mirror of one 200G front-end port of a
dual-controller flash-array controller. It checks each RDMA READ response against
its queue pair's expected PSN, writes the data to the local write buffer over a
256-bit AXI4 master, mirrors it to the peer controller as RDMA WRITEs, and posts a
16-byte completion once the local write responses and the peer ACK are both in.
It also carries the flash back end's 512-bit bus from its north edge to its south
edge through two register stages. It is one flat ASAP7 block, `lympstone_wmr`,
of 262.224 um by 163.89 um with eight SRAM macros, timed at 937.5 MHz (SS,
0.63 V, 100 C) in the modes `func_200g`, `func_100g` and `scan_shift`.

Release 1.0 was signed off against the limits of its day: one `make signoff`
from a clean checkout gave SIGNOFF PASS (28 checks passed) and the project's
own checks passed on the same routed database (`runs/closure.rst`, run of
record). It is **not** signed off against the current limits, and five
findings on it are open for release 1.1 (RV-1 to RV-5 in
`doc/design_review.rst`; "Open for release 1.1" below lists each with its
figure).

![routed layout](runs/routed.png)

The picture is the routed layout of record, drawn by `flow/routed_image.py`
(KLayout, every layer).

## Targets and results

Figures are from the run of record: `make signoff` in a clean clone of
commit 149a85e, moved to the sign-off configuration of commit 7befa09 (its
only change) before the sign-off step (`runs/closure.rst`), its
`signoff run --record` (`runs/signoff.csv`) and its own checks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| local write rate, 4 KB responses | at least 1000 beats per kcycle | 1000 | sign-off bench, `test=workload` |
| mirror rate | at least 1000 beats per kcycle | 1000 | sign-off bench, `test=workload` |
| mirror latency, first beat to first beat | at most 12 core cycles | 9 | sign-off bench, `test=workload` |
| full rate at FABRIC_FIFO_DEPTH 5 and 7 | 1000 / 1000 | 1000 / 1000, latency 9 at both | own checks (depth simulation) |
| two-beat unaligned response rate (bound, DR-12) | 711 derived | 711 | sign-off bench, `test=short_unaligned` |
| line and branch coverage | at least 90% | 99.3% and 98.7% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | sign-off mutants |
| cells at synthesis | about 71,000 planned (by unit in the specification) | 66,041 logic cells (71,449 with buffers and ties) | sign-off size |
| die area and aspect | 41,800 to 43,200 um2, 1.592 to 1.608 | 42,976 um2, 1.600 (262.224 x 163.89 um) | sign-off goals |
| utilisation | 48% at synthesis | 55.7% placed, 83,328 placed cells | sign-off placement figures |
| core clock insertion delay, skew (SS, routed) | 350 ps, 80 ps | 339.6 ps, 63.1 ps (200G); 340.2 ps, 63.1 ps (100G) | own checks (`scripts/clock_report.tcl`) |
| fabric clock insertion delay, skew (SS, routed) | 350 ps, 80 ps | 317.3 ps, 61.9 ps | own checks |
| core and fabric clocks at FF (routed) | recorded | 241.3 / 57.7 ps and 218.0 / 54.1 ps | own checks |
| SLVT share | at most 35% of cells | 9.7% | own checks |
| setup, every mode, SS and TT | met | +16.4 ps (`func_200g`, SS), matcher register read | sign-off slack |
| hold, every mode, FF, SS and TT | met | +9.9 ps (FF), scan link in the matcher | sign-off slack |
| output hold, `scan_shift` | met | +16.1 ps (FF) | sign-off slack |
| slew (320 ps), capacitance | met | 0 pins over; worst slew 272.9 ps (SS) | sign-off electrical |
| minimum pulse width, SS, TT and FF | met | 417.0 ps (200G) and 431.8 ps (100G) at SS, 451.2 ps at TT, 457.9 ps at FF | own checks (`make -f flow/flow.mk pulse-width`, `runs/exit_criteria.rst`) |
| crossings | every crossing listed | 13 of 13 | sign-off crossings |
| global route overflow, detailed route | none | 0 and 0 violations | flow logs |
| DRC, LVS | clean | 0 markers beyond stock blocks' (258 rules), LVS 7 of 7 | sign-off decks |
| static IR drop | at most 3% | 0.93% (6.5 mV) | sign-off ir |
| power, `test=workload`, TT | recorded | 81.7 mW | sign-off power |
| scan | 16 chains | 16,746 scan flops on 16 chains, shift simulation passes | own checks |

## Release 1.0

Release 1.0 is the commit that carries this README. Its design, constraints,
flow and sign-off configuration are those of commit 7befa09. The database of
record was built by `make signoff` from commit 149a85e, which differs from
7befa09 only in two crossing entries of the sign-off configuration, and
signed off with the configuration of 7befa09. Later commits change only
documents and run records.

Deliverables, built from a clean checkout:

| Deliverable | Built by | Where |
|---|---|---|
| routed database, GDS, final netlist | `make signoff` | `build/flow/results/asap7/lympstone_wmr/eco/` |
| sign-off report and figures | `make signoff` (`signoff run --record`) | `build/signoff/full/`, `runs/signoff.csv` |
| own checks | `make signoff` (`make own-checks`) | `build/flow/logs/`, `build/own_checks/` |
| hand-off views: GDS, LEF abstract, Liberty per mode at SS and FF, budgets of the asynchronous inputs per mode and corner, netlist with and without physical cells, SPEF per corner, SDC per mode and corner, pin order | `make handoff` after `make signoff` | `build/handoff/` |
| check of the views against the block | `make handoff-check` | `build/handoff/` |
| specification, interface, integration notes, review table | committed | `doc/` |

To rebuild, run `make signoff` and then `make handoff` in a clean checkout
with `build/` on a disk with about 40 GB free.

`signoff run signoff/lympstone_wmr.toml --release` on the database of record,
with the records of commit d9e0330, gave SIGNOFF PASS with the release bars
(29 checks passed, the record figures included).

## Status

The RTL is frozen at commit 87c9de7 for its logic. Later commits changed
only assertions, which synthesis removes, although the changed sources gave
a slightly different mapping (66,041 logic cells against 65,946); the
sign-off equivalence check compares the RTL of record with its netlists.

Closed:

- Sign-off of release 1.0: SIGNOFF PASS from one `make signoff` from a clean checkout,
  with nothing in `signoff/pending`, and every own check passing on the same
  database (`runs/closure.rst`).
- The specification, interface, review and integration documents under
  `doc/`, every review finding (DR-1 to DR-18, R2-1 to R2-5) and every
  finding of the verification of the frozen RTL (V-1 to V-7) with its test or
  run in `doc/design_review.rst`.
- The full RTL under `rtl/`, the two Murphi models and the Python reference
  model, the testbench of twelve runs, coverage and mutants.
- The three misses of the earlier run of record, each fixed at its cause
  (`runs/closure.rst`): setup in `func_200g` (a 35 ps repair margin from the
  measured step between global route and extraction, scan flops sizable from
  the floorplan, Vt swaps that keep their wires), the scan-shift output hold
  (the flow SDC no longer holds `scan_en` at 0, which had hidden the
  `scan_out` paths from the flow), and slew on the `scan_en` tree (a tree of
  its own with a fanout and span target, and slew repair with a margin
  after routing).
- The die at 1.6 to 1 within the locked outline goals, with the core
  unchanged.
- The hand-off views, built by `make handoff` from the database of record and
  checked by `make handoff-check` (`runs/handoff.rst`), the exit-criteria
  records (`runs/exit_criteria.rst`) and the integration notes.

Open for release 1.1 (each a finding on release 1.0, with its figure, and
the work on it so far). The one rebuild of release 1.1 (`make signoff` in a
clean clone of commit 0ce2a8a, moved to commit 30845d5 before its sign-off
step, which changes only the bench, documents and hand-off scripts) was still
running when this README was written, so none of the items below is signed
off yet.

- RV-1, full rate for contiguous short responses: in release 1.0 each
  response got bursts of its own, so a read returned as 8-beat responses at
  offset 12 ran at 947 beats per kcycle against the locked goal of 990. The
  placement unit now carries a response's partly filled last window into the
  next response of its command (commit a00907d, "Carried windows" in the
  specification). On the sign-off bench (commit 30845d5) `contiguous_N_beat`
  reads 999 to 1001 for N = 2 to 14, and the bench, its directed cases, the
  ten faults of the new logic and the mutants check (30 of 30, 20 of 20)
  pass.
- RV-2, scan clock skew: about 150 ps in release 1.0 (155.1 ps at SS and
  124.1 ps at FF, routed, `runs/scan_clock_balance.rst`). The clock tree
  stage now delays the scan branches into the fabric and ring trees to the
  core tree's measured centre, and the clock report judges `scan_shift` at SS
  and FF in the own checks. On the release 1.1 tree stage the scan clock
  spans 294.6 to 369.8 ps (75.2 ps, placement estimates); the routed figure
  comes from the rebuild.
- RV-3, hold in the Liberty views: the views now come as an early and a late
  view per mode and corner, the check arcs carry the block's derates, the
  asynchronous inputs get a budget table, and `make handoff-check` judges
  every row with a pass band written before the comparison. On a rebuild of
  release 1.0 every row lies within -0.2 and +0.003 ps of flat timing with
  derates, and a late-only view fails with output hold 313.6 ps optimistic
  (`runs/handoff.rst`). The views of the release 1.1 database are still to be
  built.
- RV-4, abstract and GDS: the obstructions are cut back from the pins by each
  layer's widest spacing, and the check compares pin shapes with
  obstructions and the GDS's boundary, pin shapes and labels with the LEF,
  each seen to fail on a bad input (`runs/handoff.rst`).
- RV-5, rate switch: `test=rate_switch` now switches with work outstanding
  in both directions and catches mutant 19; the one-cycle latency difference
  came from the bench moving `rate_sel` in the time step of a `clk_core_a`
  edge, a zero-delay race; `make rate-switch-sdf` simulates the switch with
  SDF delays at SS and FF, so far on a rebuild of release 1.0
  (`runs/rate_switch.rst`).

Known weaknesses:

- Mutant 19 of the sign-off mutants check survives. It clocks the rate-B
  select synchroniser with `clk_core_b` as well as `scan_clk` in test mode.
  In RTL the select flops reach no port in test mode, since `scan_out` is
  tied low until the flow stitches the chains, and after test mode the core
  reset outlasts the few cycles that the fault changes. The clock-mux shift
  check (`tests/clock_mux_scan.py`) catches it, the sign-off bench cannot.
- At the stated clocks the fabric side's clear comes back before a core reset
  of four edges ends, so the core side's wait for it is exercised only by
  running the fabric clock at 250 MHz (`test=core_reset`).
- The final-burst notice that would land in the cycle of the fabric-reset
  event cannot occur, so a fault that drops it cannot be caught.
- Port resets below the minimum of four cycles are not safe. With a fabric
  reset of three edges in 100G, a command accepted at the first core_b edge
  after the release can complete with an error status (the fabric reset
  window case of `test=mode_100g`, run on a copy of the bench).
- The rate switch-over is simulated only on a drained block, and the bench
  waits 64 cycles before it resumes, where the integration notes ask for 16.
  Gate-level simulation has no delays, so the switch instant itself is not
  timed; the glitch-free claim rests on the clock gate structure and the
  pulse-width checks.
- On the final netlist the latest mirror latency of `test=rate_switch` is
  one cycle shorter than on the RTL (10 against 11 core cycles). The cause
  was not traced.
- The ECO's detailed route stops with DRT-1231 (a pin without an access
  point) in most rounds on this design and routes on a second or third
  attempt, after the named cells' nets lose their wires. A round that still
  stops after three attempts fails the flow.
- The flow and sign-off pick the register that a port is timed against (the
  one nearest the mean clock arrival) differently, since the flow loads both
  corners in one session. Port hold is therefore repaired with 10 ps of
  margin, and a port path can still come out a few ps tighter at sign-off
  than in the flow.
- The hand-off check's pass band for the Liberty views (-30 to +15 ps against
  flat timing) was chosen after the offsets were seen, and its fail-once run
  covered one mode and corner. The LEF's M7 obstruction also covers the M7
  supply pins. The GDS was not compared with the abstract, the physical
  netlist was not run through LVS, and no TT SPEF is handed off.
- The unit table of the specification attributes generated cells by a
  connectivity heuristic, within 4% of a kept-module synthesis for most
  units and 12% for the mirror transmitter and ring node.
- Synthesis keeps one register for bit 3 of each FIFO Gray pointer and its
  index, under a name that changed between netlists, so the sign-off
  configuration names either register.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/lympstone_wmr.toml --only lock,design,bench,coverage,mutants`,
the reference-model tests, the clock-mux shift check, the four-state reset
simulation, the bench from random register values, the flow through global placement with its constraint and supply
checks, `signoff run --early` on the placed database, the floorplan rule script
and the scan shift simulation on it. It takes about 20 minutes on 8 threads
(28 minutes for the last run, on a loaded machine).

`make signoff` rebuilds every result from a clean checkout: synthesis,
placement, the clock trees, global and detailed route, the final report and
GDS, the ECO stage (two rounds) on the routed database, then the full
`signoff run --record` and `make own-checks` (four-state reset simulation,
depth simulations, clock report at SS and FF, minimum pulse width at SS, FF
and TT, the slack table, the floorplan and scan rules and the scan shift
simulation). It takes about 3 hours on 8 threads and needs about 17 GB of
memory in detailed route.

`make handoff` writes the views for chip integration into `build/handoff/`
from the routed database in `HANDOFF_RESULTS` (by default the ECO variant's
results) and the sign-off run's parasitics: the GDS, the abstract LEF, late
and early Liberty views of each mode at SS and FF, the netlist with and
without physical cells, SPEF, an SDC for each mode and corner, and the pin
order. It took 7 minutes on four threads. `make handoff-check` compares the
abstract with the routed DEF and the GDS, and both Liberty views with flat
timing (`runs/handoff.rst`; `doc/integration.rst` gives the views' limits).

Other targets: `make model`, `make depth`, `make random-start`,
`make unit-size`, and `make -f flow/flow.mk synth floorplan place cts grt
route final eco clock-report pulse-width stage-report grt-step pictures`.

Tools that the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and rumur for `make model`. `build/` holds every generated file
and is not committed.

The block is flat, so no flat-timing script across levels is needed.
