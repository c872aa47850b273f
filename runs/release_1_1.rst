Release 1.1 run of record
=========================

Release 1.1 was built once, by ``make signoff FLOW_CORES=8`` in a clean clone
of commit 0ce2a8a with ``build/`` on a local disk under /var/cache. The RTL is
that of commit a00907d (the carried window in the placement unit), and the
clock tree stage balances the scan clock's branches into the fabric and ring
trees. Before its sign-off step the clone was moved to commit 30845d5, which
changes the bench (the rate switch with work outstanding and the mutant 19
case), documents and the hand-off scripts, and no file that the flow reads.
The sign-off run ``signoff run --record`` gave SIGNOFF PASS with 29 checks
passed and nothing pending.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 132
     - 71,648 cells, 66,245 logic cells, 16,802 flops
   * - Placement
     - 1,260
     - floorplan and grid rules passed on the placed database
   * - Clock trees
     - not in the stage table
     - scan clock at the three trees 294.6 to 369.8 ps (75.2 ps), placement
       estimates; the fabric branch took one BUFx2 and the ring branch ten
   * - Global route
     - 1,154
     - repaired to setup +10.3 ps and hold +10.0 ps at the flow's estimates
   * - Detailed route
     - 2,054
     - 0 violations
   * - Final report, base
     - 462
     - setup +10.1 ps (core_a), hold +2.9 ps (fabric), two corners in one
       session
   * - ECO, first round
     - not in the stage table
     - 99 slew repairs, 2 setup and 454 hold endpoints; detailed route
       stopped twice on DRT-1231 and routed at the third attempt; setup
       -5.8 ps on 4 endpoints after it
   * - ECO, second round
     - not in the stage table
     - 112 nets changed and 1,299 neighbours rerouted, routed at the first
       attempt

Sign-off figures
----------------

From ``runs/signoff.csv`` and the run's report (``build/signoff/full``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, ``func_200g`` at SS
     - +16.4 ps
     - +16.3 ps (``u_completion.held_tag[1]`` to the completion table's
       address)
   * - hold, every mode
     - +9.9 ps (FF)
     - +9.6 ps (FF, ``scan_out[11]`` in ``scan_shift``)
   * - worst slew
     - 272.9 ps
     - 271.1 ps
   * - placed cells, utilisation
     - 83,328, 55.7%
     - 83,032, 55.7%
   * - IR drop
     - 0.93%
     - 0.76% (5.3 mV)
   * - power, ``test=workload``
     - 81.7 mW
     - 81.5 mW
   * - contiguous 8-beat responses
     - 947 beats per kcycle
     - 1000
   * - contiguous 2 to 14 beats
     - not measured
     - 999 to 1001
   * - line and branch coverage
     - 99.3%, 98.7%
     - 99.3%, 98.7%
   * - mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - faults of the carried window
     - none
     - 10 of 10 caught

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran on this database with the
sign-off run's parasitics and passed (0 failures). With derates every port
row of every mode and corner lies within 0.2 ps of flat timing, and every pin
shape lies outside the obstructions of its layer (1,147 on M4, 1,661 on M5,
48 on M7). The GDS's boundary and its 2,856 pin shapes match the LEF.

Own checks
----------

``make own-checks`` ran on the same database after the sign-off run and
passed every check, so ``make signoff`` returned 0. Clock report from the
routed SPEF with the late derate of each mode SDC:

==========  =======  =========  ==============  ==============
Mode        Clock    Pins       SS (ps)         FF (ps)
==========  =======  =========  ==============  ==============
func_200g   core_a   13,001     343.0 / 56.2    245.7 / 47.5
func_200g   fabric   3,661      323.0 / 45.5    222.7 / 35.5
func_200g   ring     144        170.1 / 12.1    108.1 / 8.2
func_100g   core_b   13,001     343.3 / 56.2    245.9 / 47.5
scan_shift  scan     16,806     345.3 / 56.2    247.4 / 51.9
==========  =======  =========  ==============  ==============

Each figure is insertion / skew. SLVT cells are 5,194 of 83,032 (6.3%). The
worst minimum pulse width slack is 418.1 ps (``func_200g``) and 431.5 ps
(``func_100g``) at SS, 450.6 ps at TT and 460.2 ps at FF over 16,803 pins.
The depth simulations at 5 and 7 run at full rate with a latency of 9
cycles, the four-state reset simulation and the scan shift through all 16
chains pass, and the floorplan rules pass 55 of 55.

The rate switch with SDF delays (``runs/rate_switch.rst``, On the database
of record) passed at SS and FF on this database.

Release run
-----------

``signoff run signoff/lympstone_wmr.toml --release`` on the same database, in
the clone moved to commit 561e174 (which adds this run's ``runs/signoff.csv``),
gave SIGNOFF PASS with 30 checks passed, ``record`` among them (47 of 47
figures within 2% of the record).
