Scan clock balance
==================

In ``scan_shift`` the scan clock reaches the three clock trees through
different cells. It reaches the core tree through the scan gate and the OR3 of
the core clock mux, and the fabric and ring trees through the B input of their
test muxes only. Release 1.0 built the trees for the rate modes and never
measured the scan clock, which came out with about twice the 80 ps of skew
that the specification allows every clock.

Runs
----

All runs use the placed database of a release 1.0 build (``3_place.odb``,
commit abc4cca, ``FLOW_CORES=8``), copied into this branch's work area. The
clock tree stage was run again on it with ``make -f flow/flow.mk cts
FLOW_CORES=4``, and both trees were measured with ``make -f flow/flow.mk
clock-report`` at SS and at ``REPORT_CORNER=FF``, in ``func_200g``,
``func_100g`` and ``scan_shift``. The wires are placement estimates with the
clock nets on M5, and no database was routed.

=========================  ======================================================
Database                   Source
=========================  ======================================================
release 1.0                ``4_cts.odb`` of the release 1.0 build
balanced                   ``4_cts.odb`` of ``flow/cts.tcl`` on this branch
unbalanced                 the balanced database with its balance chains taken out
                           by ``tests/cases/scan_clock_unbalanced.tcl``
=========================  ======================================================

Check
-----

The clock report now runs in ``scan_shift`` too, and ``make own-checks``
runs it at SS and FF on the routed database with its SPEF, as for the rate
modes. The scan clock is judged over every register and SRAM clock pin that
it reaches, and the lines below it split the same pins by tree. A pin that
has no arrival, or a register or SRAM clock pin that the scan clock does not
reach, is a miss. The four synchroniser flops of the core clock mux are
listed apart, as in the rate modes.

The report failed on the release 1.0 database in ``scan_shift`` at both
corners (FF shown)::

    corner FF
    scan_shift scan         16750        263.8        132.4     131.4   219.4 to 262.7  MISS
    scan_shift scan             4 mux synchroniser flops at 28.5 to 28.7, ahead of the tree
    scan_shift scan         12957        263.8        192.8      71.0   core tree
    scan_shift scan          3657        229.7        174.0      55.7   fabric tree
    scan_shift scan           144        150.9        132.4      18.5   ring tree
    [ERROR FLW-0941] 1 clock figures over their limits in scan_shift at FF

The rate modes passed at FF on the same database, so the failure is the
scan clock's alone. The unbalanced database gave the same figures and the
same failure at SS (162.9 ps) and FF (131.4 ps)::

    BALANCED_ODB=build/flow/results/asap7/lympstone_wmr/base/4_cts.odb \
    UNBALANCED_ODB=build/unbalanced_4_cts.odb \
      openroad -exit tests/cases/scan_clock_unbalanced.tcl
    make -f flow/flow.mk clock-report REPORT_MODES=scan_shift REPORT_CORNER=FF \
      REPORT_ODB=$PWD/build/unbalanced_4_cts.odb

The report reads the clock gates' Liberty from the hand-off's run-time copy,
without the condition on the gate's clock arc, because OpenSTA passes no edge
through a gate whose enable is held at 1. A copy of the script that read the
kit's Liberty as installed gave, on the balanced database at SS::

    scan_shift scan         16174 clock pins listed for the clock without an arrival  MISS
    scan_shift scan           584        350.2        290.9      59.2                -  MISS

Cause
-----

The core path in shift is the scan port buffer, the ICGx2 scan gate, the OR3
and six levels of the core tree. The ring and fabric paths have one AO22 in
place of the gate and the OR3, and the ring tree has smaller nets than the
core tree. At SS the ring tree was clocked 208.0 to 235.2 ps after the edge
and the core tree 289.4 to 370.8 ps.

Fix
---

``flow/scan_clock_balance.tcl``, sourced by ``flow/cts.tcl`` right after the
trees are built, measures the scan clock's arrival at every sink of each tree,
with the rate a gate and the other inputs of the test muxes cut for the
measurement. It then delays the scan input of each test mux with BUFx2 SLVT
stages until the centre of that tree's arrivals meets the centre of the core
tree's, without taking the tree's latest arrival past the core tree's. The
stages sit between the scan clock's port buffer and the mux, so no rate clock
passes them. The flow's own lines on this placement::

    [INFO FLW-0946] scan clock at the core tree: 289.4 to 370.8 ps, centre 330.1 ps
    [INFO FLW-0949] scan clock at the fabric tree: centre 306.8 ps moved to 323.2 ps by 1 BUFx2_ASAP7_75t_SL, now 291.0 to 355.4 ps
    [INFO FLW-0949] scan clock at the ring tree: centre 222.8 ps moved to 334.1 ps by 7 BUFx2_ASAP7_75t_SL, now 320.5 to 347.7 ps
    [INFO FLW-0950] scan clock over the three trees: 289.4 to 370.9 ps, spread 81.4 ps

The hold repair that follows runs with ``scan_en`` free as before. It added
2,443 hold buffers and ended at +28.3 ps setup and -6.1 ps hold, against
+18.9 ps and -6.1 ps in the release 1.0 build's own run of the stage.

Results
-------

Insertion and skew of the scan clock in ``scan_shift``, and the span of each
tree in ps:

==============  ===========  ======  ===============  ===============  ===============
Database        Insertion    Skew    Core tree        Fabric tree      Ring tree
==============  ===========  ======  ===============  ===============  ===============
SS, release     370.8        162.9   289.4 to 370.8   273.4 to 337.8   208.0 to 235.2
SS, balanced    371.0        81.4    289.6 to 371.0   290.9 to 355.3   321.8 to 349.0
FF, release     263.8        131.4   192.8 to 263.8   174.0 to 229.7   132.4 to 150.9
FF, balanced    263.9        79.2    192.9 to 263.9   184.7 to 240.4   200.9 to 219.4
==============  ===========  ======  ===============  ===============  ===============

The rate modes were the same on both databases, since no rate clock passes a
balance stage:

==========  ======  =============  =============  =============  =============
Clock       Mode    SS insertion   SS skew        FF insertion   FF skew
==========  ======  =============  =============  =============  =============
core_a      200G    369.2 (MISS)   81.4 (MISS)    262.5          71.0
core_b      100G    369.3 (MISS)   81.4 (MISS)    262.7          71.0
fabric      both    337.7          64.4           230.0          55.7
ring        both    235.1          27.2           151.3          18.5
==========  ======  =============  =============  =============  =============

After the balance the scan clock's skew is the core tree's own spread at SS
and 0.8 ps inside the limit at FF, where the fabric tree's earliest register
lies below the core tree's. The scan insertion delay is the core tree's.

Core tree on this placement
---------------------------

The core tree misses both limits at SS on this placement, in both rate modes
and therefore in shift, and the balance cannot help with that. The latest
sink is the clock pin of staging macro 1 at 369.2 ps. Its path runs from the
OR3 at the north centre 90 um south to the root buffer in the middle of the
core (22 ps of wire), east to a level 3 BUFx24 that drives seven loads over 86 um by
104 um (48 ps of wire to the far load), and back west through three
more levels to the macro's leaf. Earlier placements gave 343.5 ps and
356.3 ps at this stage (*Closure of the sign-off misses*), and the run of
record 339.6 ps once routed. This build has the RTL and flow scripts of the
run of record, so the tree's margin depends on a placement that is not
repeated exactly from build to build.

One change to the tree was tried on this placement, on a copy of
``flow/clock_tree.tcl`` run up to the tree alone: at most four loads under
each driver of the levels wider than 100 um. The core tree then came to
359.8 ps and 51.8 ps, with the same number of levels. The fabric tree gained
a level and came to 363.8 ps, so the change would have to be held to the
core tree, and it can add a level where the core has more than 16 units at
the 100 um level. It is not adopted here.

Not checked
-----------

No database with the balance was routed, so the routed and extracted figures
that ``make own-checks`` will judge are not known. The balance target is
taken from the late SS arrivals that the flow session times, and FF was only
measured afterwards. The four synchroniser flops of the core clock mux,
clocked about 47 ps after the edge at SS, stay outside the scan clock's
figures, as they do for the rate clocks. Shift hold was repaired by the flow
but not checked by sign-off on this database. The scan shift simulation
(``tests/scan_shift.py``) passed on the balanced database, through all 16
chains, and so did the floorplan rules (55 of 55).
