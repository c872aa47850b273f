Floorplan rework for routability
================================

Global route on the tree of *Clock tree and routing, second pass* overflowed
in two places: horizontally over the west macro of each staging pair, and
vertically in the west band and over the west macro column, 60 to 105 um from
the south edge. The floorplan was suspected, so its variants were compared on
the placed database alone, and the cause turned out to lie in the scan chain
order instead.

Each variant was taken from the same synthesis (RTL of commit 8449dc7,
``FABRIC_FIFO_DEPTH`` 6) through ``place`` in a work area of its own under
``build/flow_fp``, with the settings of ``flow/config.mk``. Global route was
then run on ``3_place.odb`` by ``flow/grt_probe.tcl``, with the flow's layer
adjustments (the platform's 0.25 on M2 to M7) and five extra congestion
iterations::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow_fp/NAME \
    run RUN_SCRIPT=$PWD/flow/grt_probe.tcl PROBE_ODB=3_place.odb PROBE_NAME=NAME PROBE_ITERATIONS=5

The probe writes ``reports/.../congestion_NAME.rpt`` and the overflow map
``pictures/overflow_NAME.png`` (red horizontal, blue vertical).

Cause
-----

The scan stitching hook (``flow/scan_stitch.tcl``) orders each domain's flops
with two stable sorts, first by 10 um band and then by position along the
band. The second sort decides, so a chain walks the core in x and jumps from
band to band in y at nearly every step. On the placed database of the second
pass the median step between consecutive scan flops is 21.9 um, 9,039 steps
are longer than 20 um, and the scan connections add about 563,000 um of
wire that runs mostly north to south. The chains are stitched after global placement,
so the placer never saw that wire.

That wire is densest where the flops are densest, in the matcher's registers
of the west band, and over the macros only M5 and M7 can take it. Those are
exactly the two vertical regions of the map. With the band as the key of the
last sort (``lsort -integer -index 0 [lsort -integer -index 1 $keyed]``), the
median step in run 4 below is 2.6 um, 61 steps exceed 20 um, the scan
connections come to 55,600 um, and global route needs about half the wire it
needed before.

The horizontal overflow had a floorplan share. The matcher's output beat
(``m_data``, 256 bits) feeds both pack registers in the first pair's channel,
and the held beats leave the second pair's channel for the mirror
transmitter, so both cross a staging macro on M6 alone. Without the scan
wire that traffic fits, and run 4 has no overflow left on M6.

Results
-------

Runs 1 to 3 changed the floorplan. Run 1 hung the west column from the north
edge, with the QP contexts above read tracking, to give the matcher's data
path, the W FIFO and the AXI master the south-west. Run 2 also widened the
west band to 22% of the core width and narrowed the east band to 8%, since
the east band of run 1 held only 914 um2 of cells (15% of its area) against
47% in the west band. Runs 3 to 5 gave ``POST_GLOBAL_PLACE_TCL`` a copy of
the hook with the order mended. Overflow is in gcell units from the probe's
report. Slack is the clock period less the minimum period that
``report_clock_min_period`` gives in ``3_detailed_place.rpt``, at SS with
ideal clocks in ``func_200g``.

===  =========================  =======  ================  ================  ==========  ======  ======
Run  Floorplan                  Scan     Overflow, iter 5  Overflow, final   Wire (um)   core_a  fabric
                                order    H / V             H / V                         (ps)    (ps)
===  =========================  =======  ================  ================  ==========  ======  ======
0    as committed               as is    5,735 / 19,873    5,180 / 18,135    1,832,342   -121.8  +79.0
1    column from north          as is    3,028 / 6,787     2,157 / 4,812     1,672,619   -44.7   +46.5
2    run 1, bands 22% and 8%    as is    2,243 / 19,050    1,766 / 16,349    1,737,952   -84.3   -1.1
3    run 2                      mended   60 / 0            3 / 0             827,928     -46.1   +15.3
4    as committed               mended   5 / 0             0 / 0             860,409     +0.1    +48.8
5    run 1                      mended   27 / 0            33 / 0            838,407     -52.8   +63.9
===  =========================  =======  ================  ================  ==========  ======  ======

The figures of runs 0 to 2 swing with the placement, because the chains
follow whatever x order the placer leaves. With the order mended, every
floorplan routes, and the committed one has the least overflow and the best
slack. Run 4 also met placed timing (worst slack +0.1 ps, TNS 0 on every
clock, ``core_b`` +1,962.2 ps, ``ring`` +5,074.9 ps). The floorplan script is
therefore left as it was, and neither variant was adopted. Run 4's final
layer report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M5              936029        190252           20.33%             0 /  0 /  0
  M6              692174        191923           27.73%             0 /  0 /  0
  Total          5137587       1261235           24.55%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:14:02

The last of its five extra iterations took 13 of those 14 minutes, for the
five gcells left over the staging macros at iteration 5. Runs 3 and 5 took
18 seconds.

The floorplan check (``scripts/check_floorplan.py``) passed all 55 items on
the placed database of every run. None of its rules needed a change.

Pictures are in ``build/flow_fp/pictures``. The overflow maps are
``overflow_run0.png``, ``overflow_run1.png``, ``overflow_run3.png`` and, from
its report at iteration 5, ``overflow_run4_iteration5.png``. The placements of
runs 0 and 4 are ``placed_run0.png`` and ``placed_run4.png``, and
``scan_links_run0.png`` and ``scan_links_run4.png`` draw each scan flop's link
to the flop before it in its chain.

Not done
--------

The stitching order is mended in a copy of the hook used only by runs 3 to 5.
``flow/scan_stitch.tcl`` still has the old order, so the flow still builds
the chains of run 0. The probe measures the placed database. The clock tree, its
hold buffers (6,039 in the second pass, most at the SRAM inputs) and detailed
routing were not run on any of these floorplans, and the staging crossing on
M6 will carry those buffers' nets too.
