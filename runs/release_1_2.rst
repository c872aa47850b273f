Release 1.2 run of record
=========================

Release 1.2 was built three times, each by ``make signoff FLOW_CORES=8`` in a
clean clone with ``build/`` on a local disk under /var/cache. The RTL is
unchanged since release 1.1 (commit a00907d). The flow adds the spare cell
groups, the balanced scan chains and the ECO's check for route wires cut on
a pin, and its clock tree builder bounds the core tree's groups.

- The first rebuild (commit 7407678) gave SIGNOFF PASS, but the own clock
  report found the core clock's insertion delay at 360.4 ps against 350 ps
  at SS (*First rebuild*, below).
- The second (commit 413042b) carried the tree builder's fix. Its routed
  and ECO databases read 344.0 ps for the core clock and 347.7 ps for the
  scan clock at SS. Its build folder was lost with the build machine before
  its sign-off run had finished (*Second rebuild*, below).
- The third, in a clean clone of commit 4d17086, is the run of record. It
  gave SIGNOFF PASS with 29 checks passed and nothing pending, and every own
  check passed, so ``make signoff`` returned 0 after 2 h 49 min. Commit
  4d17086 differs from 413042b only in the README, this record and
  ``signoff/pending``, so no file that the flow reads changed. The figures
  recorded from the second rebuild (global route, the first ECO round's
  counts and the clock report of the ECO database) are equal in the run of
  record.

Run of record
-------------

Flow
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time (min)
     - Result
   * - Synthesis
     - 2
     - 71,648 cells, 66,245 logic cells, 16,802 flops, as in release 1.1
   * - Floorplan and placement
     - 17
     - 88 spare groups (1,144 spares and 88 tie cells), 16 chains of 1,050
       or 1,051 flops; 79,310 cells, setup -46.3 ps before the tree, as in
       the first rebuild
   * - Clock trees
     - 8
     - 1,629 hold cells; scan clock over the three trees at 304.8 to
       371.6 ps at the tree stage's estimates; setup +25.9 ps, hold +0.4 ps
       after repair
   * - Global route
     - 11
     - no overflow; setup +23.6 ps, hold +9.6 ps, 88,155 cells
   * - Detailed route
     - 25
     - 0 violations, 748,593 um of wire
   * - Final report, base
     - 8
     - setup -7.4 ps on one ``core_a`` endpoint, hold +3.3 ps, two corners
       in one session
   * - ECO, first round
     - 18
     - 81 slew repairs, 2 setup endpoints (one cell swapped to a faster
       Vt), 575 hold cells; 57 nets with a wire cut on a pin, 1,309 nets of
       changed cells and 8,623 neighbours rerouted; routed at the first
       attempt
   * - ECO, second round
     - 22
     - with the final report of the first round (7 min); 4 slew repairs, 33
       hold cells; 49 cut nets, 74 changed nets and 1,134 neighbours
       rerouted; routed at the first attempt
   * - Final report and GDS of the ECO
     - 8
     - setup +29.2 ps, hold +7.4 ps at the flow's two-corner session
   * - Sign-off run
     - 26
     - SIGNOFF PASS, 29 checks
   * - Own checks
     - 24
     - every check passes

Both ECO rounds printed their attempt counts::

    [INFO FLW-0955] eco round 1: detailed route attempts 1
    [INFO FLW-0955] eco round 2: detailed route attempts 1

Sign-off figures
~~~~~~~~~~~~~~~~

From ``runs/signoff.csv``, which the run wrote, and the run's report
(``build/signoff/full``):

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.1
     - First rebuild
     - Release 1.2
   * - setup, worst mode, SS
     - +16.3 ps
     - +23.2 ps
     - +29.2 ps (``func_200g``, completion tag to table address)
   * - hold, worst mode and corner
     - +9.6 ps (FF, ``scan_out[11]``)
     - +9.9 ps (FF, ``scan_out[15]``)
     - +8.4 ps (SS, ``scan_shift``, ``ring_in_flit[1]`` to a ring output
       register; FF +9.9 ps)
   * - worst slew
     - 271.1 ps
     - 271.1 ps
     - 273.1 ps (SS, a south pass-through SI pin)
   * - placed cells, utilisation
     - 83,032, 55.7%
     - 83,903, 56.0%
     - 83,434, 55.9%
   * - cell area
     - 12,534 um2
     - 12,679 um2
     - 12,632 um2
   * - IR drop
     - 0.76% (5.3 mV)
     - 0.83% (5.8 mV)
     - 1.27% (8.9 mV, VSS, at a level-4 core clock buffer)
   * - power, ``test=workload``, TT
     - 81.5 mW
     - 81.8 mW
     - 81.8 mW
   * - wire length
     - 751,338 um
     - 752,854 um
     - 749,531 um
   * - DRC, LVS
     - 0 beyond stock, 7 of 7
     - 0 beyond stock, 7 of 7
     - 0 beyond stock, 7 of 7
   * - coverage, mutants, faults
     - 99.3%, 98.7%; 30 of 30, 20 of 20; 10 of 10
     - the same
     - the same

Own checks
~~~~~~~~~~

Clock report from the routed SPEF with the late derate of each mode SDC,
insertion / skew:

==========  =======  =========  ==============  ==============
Mode        Clock    Pins       SS (ps)         FF (ps)
==========  =======  =========  ==============  ==============
func_200g   core_a   13,177     344.0 / 56.8    244.2 / 45.4
func_200g   fabric   3,661      330.3 / 45.2    226.2 / 39.5
func_200g   ring     144        161.5 / 16.5    104.4 / 11.9
func_100g   core_b   13,177     344.6 / 56.8    244.5 / 45.4
scan_shift  scan     16,982     347.7 / 58.2    245.9 / 48.9
==========  =======  =========  ==============  ==============

The core clock's pins include the 176 spare flops. The scan clock has 2.3 ps
to spare at SS, its latest pins in the fabric tree. SLVT cells are 5,283 of
83,434 (6.3%). The worst minimum pulse width slack is 419.2 ps
(``func_200g``) and 431.4 ps (``func_100g``) at SS, 444.3 ps at TT and
447.2 ps at FF over 16,979 pins. The depth simulations, the four-state reset
simulation, the floorplan rules (55 of 55), the spare cell rules (5 of 5,
every point of the rows within 33.14 um of every type) and the scan shift
through all 16 chains (1,050 or 1,051 flops, as in the first rebuild) pass.

Hand-off and rate switch
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` (5 min) and ``make handoff-check`` ran on this database with
the sign-off run's parasitics and passed (``HANDOFF CHECK PASS (0
failures)``). With derates every port row of every mode and corner lies
within 0.2 ps of flat timing, and every pin shape lies outside the
obstructions of its layer (1,147 on M4, 1,661 on M5, 48 on M7). The LEF and
the DEF have 2,810 pins and 2,856 rectangles each, and the GDS's boundary
and pin shapes match the LEF.

``make rate-switch-sdf`` (49 min) ran on it and passed at SS and FF
(``RATE SWITCH SDF PASS`` at each). At each corner all 162 mirror packets,
2,196 mirror beats and 48 CQEs arrived, with no byte duplicated. The
narrowest pulse at a sampled register clock pin was 463 ps at SS and 473 ps
at FF, both through the switches and at steady rate, against a largest
required width of 40.7 ps at SS. The simulation drops the wire delays, up to
11.1 ps at a register clock pin, and samples 54 register clock pins.

Release run
~~~~~~~~~~~

``signoff run signoff/lympstone_wmr.toml --release`` on the same database,
in the clone moved to commit 29fc1e1 (which adds this run's
``runs/signoff.csv`` and empties ``signoff/pending``), gave SIGNOFF PASS with
30 checks passed in 32 min, ``record`` among them (47 of 47 figures within
their bands of the record).

CI
~~

``.ci/run`` passed from a clean clone of commit 29fc1e1 with an empty HOME
and a bare environment, in 31 min on a machine that also ran the release run
and the rate switch simulation.

First rebuild
-------------

The first rebuild ran in a clean clone of commit 7407678. Its sign-off run
(``signoff run --record``) gave SIGNOFF PASS with 29 checks passed. The own
checks passed except the clock report at SS, which found the core clock's
insertion delay over its limit, so ``make signoff`` returned 2 after 3 h
7 min. Its tables below are kept as they were read from that run.

Flow
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time (min)
     - Result
   * - Synthesis
     - 2
     - 71,648 cells, 66,245 logic cells, 16,802 flops, as in release 1.1
   * - Floorplan and placement
     - 15
     - 88 spare groups (1,144 spares and 88 tie cells), 16 chains of 1,050
       or 1,051 flops; floorplan and grid rules 55 of 55; setup -46.3 ps
       before the tree
   * - Clock trees
     - 8
     - 821 hold cells (release 1.1: 2,295); setup +25.9 ps, hold +8.5 ps
       at the flow's estimates
   * - Global route
     - 11
     - no overflow; setup +22.0 ps, hold +10.0 ps
   * - Detailed route
     - 25
     - 0 violations
   * - Final report, base
     - 8
     - setup +23.1 ps, hold +0.4 ps, two corners in one session
   * - ECO, first round
     - 24
     - 83 slew repairs, 701 hold cells; 61 nets with a wire cut on a pin,
       2,059 nets of changed cells and 9,742 neighbours rerouted; routed at
       the first attempt
   * - ECO, second round
     - 29
     - with the final report of the first round (9 min); 32 hold cells; 37
       cut nets, 73 changed nets and 1,171 neighbours rerouted; routed at
       the first attempt
   * - Final report and GDS of the ECO
     - 10
     - setup +21.7 ps, hold +6.1 ps at the flow's two-corner session
   * - Sign-off run
     - 38
     - SIGNOFF PASS, 29 checks
   * - Own checks
     - 17
     - every check passes but the clock report at SS

Both ECO rounds printed their attempt counts::

    [INFO FLW-0955] eco round 1: detailed route attempts 1
    [INFO FLW-0955] eco round 2: detailed route attempts 1

Sign-off figures
~~~~~~~~~~~~~~~~

From the run's report (``build/signoff/full``). The run wrote its own
``runs/signoff.csv`` in the clone, which was not committed, since the
release of record was then release 1.1. Its changed rows are given here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, ``func_200g`` at SS
     - +16.3 ps
     - +23.2 ps (``pt_in_ctrl[45]`` to a north pass-through register)
   * - hold, every mode
     - +9.6 ps (FF, ``scan_out[11]``)
     - +9.9 ps (FF, ``scan_out[15]`` in ``scan_shift``, from the B select
       synchroniser that ends chain 15)
   * - worst slew
     - 271.1 ps
     - 271.1 ps
   * - placed cells, utilisation
     - 83,032, 55.7%
     - 83,903, 56.0%
   * - cell area
     - 12,534 um2
     - 12,679 um2
   * - IR drop
     - 0.76% (5.3 mV)
     - 0.83% (5.8 mV)
   * - power, ``test=workload``, TT
     - 81.5 mW
     - 81.8 mW
   * - wire length
     - 751,338 um
     - 752,854 um
   * - DRC, LVS
     - 0 beyond stock, 7 of 7
     - 0 beyond stock, 7 of 7
   * - coverage, mutants, faults
     - 99.3%, 98.7%; 30 of 30, 20 of 20; 10 of 10
     - 99.3%, 98.7%; 30 of 30, 20 of 20; 10 of 10

Own checks
~~~~~~~~~~

Clock report from the routed SPEF with the late derate of each mode SDC,
insertion / skew:

==========  =======  =========  ==============  ==============
Mode        Clock    Pins       SS (ps)         FF (ps)
==========  =======  =========  ==============  ==============
func_200g   core_a   13,177     360.4 / 76.5    261.0 / 68.1
func_200g   fabric   3,661      331.3 / 48.6    227.9 / 42.4
func_200g   ring     144        171.8 / 19.1    110.4 / 13.2
func_100g   core_b   13,177     361.0 / 76.5    261.3 / 68.1
scan_shift  scan     16,982     362.7 / 76.5    262.7 / 70.4
==========  =======  =========  ==============  ==============

The core and scan figures at SS are over the 350 ps limit::

    func_200g  core_a       13177        360.4        284.0      76.5   302.5 to 348.6  MISS
    [ERROR FLW-0941] 1 clock figures over their limits in func_200g at SS

The core clock's pins include the 176 spare flops. SLVT cells are 5,318 of
83,903 (6.3%). The worst minimum pulse width slack is 420.2 ps
(``func_200g``) and 430.9 ps (``func_100g``) at SS, 444.2 ps at TT and
447.1 ps at FF over 16,979 pins. The depth simulations, the four-state reset
simulation, the floorplan rules (55 of 55), the spare cell rules (5 of 5) and
the scan shift through all 16 chains pass.

Core clock insertion
~~~~~~~~~~~~~~~~~~~~

Every one of the 535 registers whose clock arrives after 345 ps at SS hangs
from one level-2 driver of the core tree, ``ctree_core_l2_934`` at (145.0,
125.3) um, which drives 1,026 registers. Its branch, read on the routed
database at SS::

    36.7  177.0 ^ ctree_core_l3_938/Y (BUFx24_ASAP7_75t_SL)   7 loads, 67.4 fF
    42.6  219.6 ^ ctree_core_l2_934/A (BUFx16f_ASAP7_75t_SL)   wire
    36.7  256.3 ^ ctree_core_l2_934/Y                          8 loads, 33.4 fF
    17.3  273.6 ^ ctree_core_l1_912/A                          wire
    ...
     2.2  360.4 ^ u_ring_node.mirror_base[15]/CLK

The level-3 net that feeds it carries 318 um of wire on M4 to M6. In release
1.1 the same register sat under a level-2 driver 26.7 ps of wire from its
parent, with five loads, and was clocked at 310.3 ps. The tree builder
(``flow/clock_tree.tcl``) places each driver at the centre of its loads'
bounding box and lets a level-3 group span 200 um, so the wire from a parent
to its farthest child is not bounded by the tree's design, and it moves with
placement. Release 1.1 had 7 ps of margin at 343.0 ps.

The estimates of the tree stage did not show the difference: the scan
clock's spread at the core tree was 293.9 to 369.1 ps here and 294.6 to
369.7 ps in release 1.1, with the clock wires on M5. With the parasitics of
global route (``estimate_parasitics -global_routing`` on ``5_1_grt.odb``,
SS, ``func_200g``) the core registers' latest arrival was 259.2 ps here
against 213.4 ps in release 1.1, so a change of the tree can be judged at
global route.

The tree builder now stops the core tree's groups at 100 um below the root,
and the root drives whatever is left (commit 7427054). A level that would
merge nothing widens its span instead. The fabric and ring trees keep their
doubling spans, and only the root rule touches them: the ring tree loses one
level, which the scan balance makes up with an eleventh BUFx2.

The change was tried from this run's placement (``3_place.odb`` and the
stages before it, copied into a work area of their own) through the tree and
global route, with 8 threads, and judged with the same parasitics of global
route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route, ``func_200g`` at SS
     - Release 1.1
     - Release 1.2
     - Tree trial
   * - core registers' latest arrival
     - 213.4 ps
     - 259.2 ps
     - 222.6 ps
   * - spread of the core registers
     - 32.4 ps
     - 74.7 ps
     - 45.1 ps
   * - setup, hold (flow's estimates)
     - +10.3, +9.6 ps
     - +22.0, +10.0 ps
     - +23.6, +9.6 ps
   * - overflow
     - 0
     - 0
     - 0

The trial ran before the guard on levels that merge nothing was added. The
tree stage was run again from the same placement with the guard (commit
7427054) and built the same trees: 1,103 buffers, six core levels, and the
scan clock spread over the three trees at 304.8 to 371.6 ps, as in the
trial. The two earlier routed databases read 343.0 and 360.4 ps for 213.4 and
259.2 ps here.

Hand-off and rate switch
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and ``make handoff-check`` ran on this database with the
sign-off run's parasitics and passed (``HANDOFF CHECK PASS (0 failures)``).
``make rate-switch-sdf`` ran on it and passed at SS and FF. At each corner
all 162 mirror packets and 48 CQEs arrived with no byte duplicated. The
narrowest pulse at a sampled register clock pin was 473 ps at SS and 483 ps
at FF, as at steady rate. The 54 sampled pins now include a spare flop.

``signoff run --release`` was not run on this database, since its own
clock check failed.

Second rebuild
--------------

The second ``make signoff FLOW_CORES=8`` ran in a clean clone of commit
413042b, which carries the change. Its global route equals the trial's
(setup +23.6 ps, hold +9.6 ps, 88,155 cells). The clock report at SS on its
routed database before the ECO (``base/6_final.odb`` with its SPEF, copied
out of the run) reads::

    func_200g  core_a       13177        344.1        287.3      56.9   299.5 to 335.2  ok
    scan_shift scan         16982        348.1        289.6      58.6   301.8 to 337.5  ok

The core clock is back under the limit with 5.9 ps to spare, and the scan
clock with 1.9 ps, its latest pins in the fabric tree. Both ECO rounds of
that rebuild routed at their first attempt. On its ECO
database (``eco/6_final.odb`` with its SPEF, copied out of the run) the SS
clock report reads core_a 344.0 / 56.8 ps, core_b 344.6 / 56.8 ps and scan
347.7 / 58.2 ps, all within the limits. The build machine was replaced
while its sign-off run and own checks were running, and its build folder
was lost with it, so the run of record was made again from a clean clone
of commit 4d17086.
