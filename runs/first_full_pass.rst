First full pass to GDS
======================

The RTL of commit 95a7c14 (that of 4144fad, before the queue-pair flush and
the FIFO clear fix) was taken from synthesis to GDS on 8 threads with
``make -f flow/flow.mk place cts grt route final``, and the routed database
was then judged by ``signoff run signoff/lympstone_wmr.toml --only
logic,timing,layout,decks`` in 26 minutes. The function group was left out
because the bench had moved on to RTL that this netlist does not contain.

Flow
----

=====================  =========  ========================================
Stage                  Time       Result
=====================  =========  ========================================
synthesis, placement   20.5 min   70,157 cells, 52% utilisation, +0.1 ps
clock tree             12 min     2,214 hold buffers, setup +0.2 ps
global route           15 min     no overflow, 879,498 um
detailed route         34 min     0 violations, 0 antenna violations
fill, report, GDS      6.6 min    79,406 standard cells
=====================  =========  ========================================

Extracted timing at the end of the flow, SS and FF, 200G SDC::

    group         setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    core_a            -28.2       -130.9       18        4.3          0.0        0
    core_b           1961.5          0.0        0       15.7          0.0        0
    fabric             10.6          0.0        0        6.7          0.0        0
    ring             4977.0          0.0        0        4.7          0.0        0

The 18 setup misses are register reads in the matcher (``reg_state`` to
``mreg_rdata``), whose start flop drives 14 loads from an SDFHx1. The clock
trees, measured with the routed parasitics (``scripts/clock_report.tcl``):
core 313.5 ps and 48.8 ps of skew, fabric 292.2 ps and 41.5 ps, ring
204.6 ps, both rate modes within 0.5 ps of each other. The routed figures
are 10 ps (core) and 35 ps (fabric) below the placement estimates.

Sign-off
--------

.. code-block:: text

   PASS  placement, size, structure, grid, equiv, macros, parasitics, lvs,
         corners, power, routing, drc, ir, clocks, constrained, sdc
   FAIL  crossings    12 of 13 items passed
   FAIL  electrical   9 of 19 items passed
   FAIL  slack        48 of 54 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  exceptions   2 of 3 items passed
   figures: synth_cells=70157 cell_area_um2=12280 wire_length_um=7.3969e+05
   power_mw=81.28 setup_slack_ns=-0.028176 hold_slack_ns=-0.037334

The equivalence check passed with the split clock gates, as did DRC (no
marker beyond those that stock blocks have), LVS, IR drop and clock skew at
the port registers. Minimum pulse width slack was 0.436 ns in ``func_200g``
and 0.447 ns in ``func_100g`` at SS.

Causes and fixes
----------------

- ``slack``: besides the core_a setup misses, ``scan_shift`` missed hold by
  up to 37 ps at FF on 51 endpoints. In shift every domain runs on the scan
  clock, so paths from the ring tree (early) into the core tree, from
  ``scan_in`` and to ``ring_out_valid`` get hold checks that the functional
  SDC never showed the flow. The flow now repairs against
  ``constraints/flow.sdc``, which adds the scan clock, logically exclusive
  with the functional ones, and every port against it.
- ``electrical``: 458 pins over the 320 ps slew limit, all SE pins of split
  clock gates, because ``scan_en`` had been buffered before the gates were
  split. The clock tree stage now buffers it afterwards. 35 clock, scan
  input and scan output ports met logic without a buffer; the stage now puts
  a buffer at each.
- ``crossings``: the entry for the FIFO clear return synchronisers names
  registers that only the later RTL has.
- ``rtl``: this netlist predates the current RTL.
- ``exceptions``: 14 exceptions were reported without a reason at lines of
  ``func_200g.sdc`` that held commented crossing exceptions when the run
  began. Those exceptions were moved to ``constraints/crossings_200g.tcl``
  while the run went on, so the run may have looked for their comments in
  the changed file. The next run shows whether the moved exceptions pass.

The ``eco`` target (``flow/eco.tcl``) was tried on this database: it
repaired the core_a setup misses with one buffer and four resized cells and
two hold buffers, rerouted 16 nets, and detailed routing reached 0
violations in 30 minutes on 4 threads. The final report of the ``eco``
variant, with its own extraction, gives core_a setup +6.5 ps and hold
+5.2 ps, fabric +10.6 ps and +6.7 ps (38 minutes for the whole target).
Sign-off was not run on that database.
