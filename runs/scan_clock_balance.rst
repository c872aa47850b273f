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

All runs use one build of release 1.0 (commit abc4cca, ``FLOW_CORES=8``),
taken to a routed and extracted database. Its placed database
(``3_place.odb``) was copied into this branch's work area, and the clock tree
stage was run again on it with ``make -f flow/flow.mk cts FLOW_CORES=4``. No
database with the balance was routed. The trees were measured with ``make -f
flow/flow.mk clock-report`` at SS and at ``REPORT_CORNER=FF``, in
``func_200g``, ``func_100g`` and ``scan_shift``, with ``REPORT_SPEF`` for the
routed database.

=====================  ========================================================
Database               Source
=====================  ========================================================
release 1.0, routed    ``6_final.odb`` and ``6_final.spef`` of the release 1.0
                       build
release 1.0, tree      ``4_cts.odb`` of the release 1.0 build, placement
                       estimates with the clock nets on M5
balanced, tree         ``4_cts.odb`` of ``flow/cts.tcl`` on this branch, the same
                       estimates
unbalanced, tree       the balanced database with its balance chains taken out
                       by ``tests/cases/scan_clock_unbalanced.tcl``
=====================  ========================================================

Check
-----

The clock report now runs in ``scan_shift`` too, and ``make own-checks``
runs it at SS and FF on the routed database with its SPEF, as for the rate
modes. The scan clock is judged over every register and SRAM clock pin that
it reaches, and the lines below it split the same pins by tree. A pin that
has no arrival, or a register or SRAM clock pin that the scan clock does not
reach, is a miss. The four synchroniser flops of the core clock mux are
listed apart, as in the rate modes.

The report failed on the routed release 1.0 database in ``scan_shift`` at
both corners, and passed both rate modes there (SS shown)::

    corner SS
    scan_shift scan         16750        341.7        186.6     155.1   302.0 to 340.7  MISS
    scan_shift scan             4 mux synchroniser flops at 46.2 to 46.4, ahead of the tree
    scan_shift scan         12957        341.7        278.2      63.5   core tree
    scan_shift scan          3657        317.6        255.8      61.7   fabric tree
    scan_shift scan           144        214.2        186.6      27.6   ring tree
    [ERROR FLW-0941] 1 clock figures over their limits in scan_shift at SS

It failed the same way on the unbalanced database (162.9 ps at SS and
131.4 ps at FF, the figures of the release 1.0 tree)::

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
place of the gate and the OR3, and one tree level less, and the ring tree's
nets are smaller than the core tree's. Routed, at SS, the ring tree was
clocked 186.6 to 214.2 ps after the edge and the core tree 278.2 to 341.7 ps.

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
tree, in ps:

=====================  ==========  =====  ===============  ===============  ===============
Database and corner    Insertion   Skew   Core tree        Fabric tree      Ring tree
=====================  ==========  =====  ===============  ===============  ===============
release, routed, SS    341.7       155.1  278.2 to 341.7   255.8 to 317.6   186.6 to 214.2
release, routed, FF    244.0       124.1  186.2 to 244.0   163.9 to 217.8   119.9 to 138.8
release, tree, SS      370.8       162.9  289.4 to 370.8   273.4 to 337.8   208.0 to 235.2
balanced, tree, SS     371.0       81.4   289.6 to 371.0   290.9 to 355.3   321.8 to 349.0
release, tree, FF      263.8       131.4  192.8 to 263.8   174.0 to 229.7   132.4 to 150.9
balanced, tree, FF     263.9       79.2   192.9 to 263.9   184.7 to 240.4   200.9 to 219.4
=====================  ==========  =====  ===============  ===============  ===============

The rate modes at the tree stage were the same on both databases, since no
rate clock passes a balance stage:

==========  ======  ============  ========  ============  ========  ====================
Clock       Mode    SS insertion  SS skew   FF insertion  FF skew   routed release, SS
==========  ======  ============  ========  ============  ========  ====================
core_a      200G    369.2         81.4      262.5         71.0      339.5 and 63.5
core_b      100G    369.3         81.4      262.7         71.0      340.1 and 63.5
fabric      both    337.7         64.4      230.0         55.7      317.1 and 61.7
ring        both    235.1         27.2      151.3         18.5      213.9 and 27.6
==========  ======  ============  ========  ============  ========  ====================

After the balance the scan clock's skew at the tree stage is the core tree's
own spread at SS, and 0.8 ps inside the limit at FF, where the fabric tree's
earliest register lies below the core tree's. The scan insertion delay is the
core tree's.

Placement estimates against routing
-----------------------------------

With the clock nets estimated on M5, the core tree misses both limits at the
tree stage in both rate modes (369.2 ps and 81.4 ps), and the scan clock with
it. The same tree routed and extracted gives 339.5 ps and 63.5 ps, close to
the run of record's 339.6 ps and 63.1 ps. The estimate overstates the long
upper nets of the core tree most. The latest sink at the tree stage, the
clock pin of staging macro 1, is reached through a level 3 BUFx24 whose seven
loads lie over 86 um by 104 um, with 48 ps of estimated wire delay to the far
load. Routed, the core tree's latest arrival falls by 29 ps and its earliest
by 11 ps, and the fabric and ring trees fall by 18 to 21 ps at both ends.

The balance stages are cells with a few um of wire, so their delay hardly
changes when routed. Added to the routed release 1.0 trees, the shifts that
the balance made at the tree stage (fabric 17.5 ps and ring 113.8 ps at SS,
10.7 ps and 68.5 ps at FF) would give a scan skew of about 68 ps at SS and
69 ps at FF, and an insertion delay of 341.7 ps and 244.0 ps. This is an
estimate from two runs, not a measurement.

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
