Spare cells
===========

Spare cell groups (*Spare cells* in the specification) were placed by
``flow/spare_cells.tcl`` in a trial through detailed placement, from the
release 1.1 synthesis (RTL a00907d). The netlist came out of synthesis byte
for byte equal to that of the release 1.1 run of record. The trial ran
``make -f flow/flow.mk place`` with ``FLOW_CORES=4`` on commit 368ae1d, in
a build folder of its own. The clock tree and global route were not run, for
want of time, so no spare was followed past placement and no overflow was
compared.

The script placed 88 groups and left 8 grid points over macros out::

  [INFO FLW-0963] 88 spare groups of 13 cells and a tie (1144 spares), 8 grid points over macros (g2_2 g3_2 g6_2 g6_3 g6_4 g9_2 g9_3 g9_4)
  [INFO FLW-0964] every sampled row point within 33.9 um of each spare type

Every one of the 1,232 spare and tie cells was read back from each database
of the placement stage (``3_1`` to ``3_5`` and ``3_place``). Each kept its
master, place and orientation, stayed FIRM and dont_touch, kept every input
on its group's tie net and every output open, and had its supply pins on
``VDD`` and ``VSS``. Global placement removed 5,401 buffers, as in release
1.1, and the BUFx2 spares stayed.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Detailed placement
     - Release 1.1
     - With spares
     - Change
   * - Standard cells (``stage-report``)
     - 72,709
     - 73,996
     - +1,287
   * - Design area, macros included
     - 21,268 um2
     - 21,429 um2
     - +161 um2
   * - Utilisation (placement report)
     - 52%
     - 53%
     - +1 point
   * - Spare and tie cells, area
     - 0
     - 1,232, 160.38 um2
     -
   * - Leakage at SS, placement estimate
     - not read
     - 1.77 mW, spares 11.5 uW
     - +0.65% of the design
   * - Setup WNS and TNS (placement report, slow corner)
     - -39.9 ps, -161.4 ps
     - -34.8 ps, -34.8 ps
     - within placement noise

Repair added 55 cells more than the spares. The stage report's slack at
placement propagates clocks that have no tree yet (-11.0 ns on ``core_a`` in
release 1.1 and -13.0 ns with spares), so the placement report's figures
stand in the table instead. Hold is not read before the tree.

Failures of the trial
---------------------

``make place`` failed at its last step, the floorplan rule script::

  FAIL  scan enable: 176 scan flops with SE off scan_en spare_SDFHx1_g0_0_0 spare_SDFHx1_g0_0_1 spare_SDFHx1_g0_1_0

The rule held every SDFH to ``scan_en``, and the spare flops are not scan
flops. The CI check of the constraints on the globally placed database
(``flow/ci_checks.tcl`` in ``func_200g``) failed too, because the spare
flops' clock pins, then tied low, were unclocked::

  Warning: There are 176 unclocked register/latch pins.
  [ERROR FLW-0921] check_setup is not clean in func_200g

Sign-off's constraint check asks for the same clean ``check_setup``. The
spare flops' clock pins are therefore put on the core clock (``core_clk``)
when the groups are placed, and the tree builder gives them leaves with the
free registers near them. They become dont_touch at the tree stage, once
their clock pins are on leaves. The floorplan rules leave the spare cells out
of the scan rules, and the stitch and the ``scan_en`` tree leave them out of
the chains (commit 7407678 and the chain balance).

Release 1.2 rebuild
-------------------

The first release 1.2 rebuild (``make signoff FLOW_CORES=8`` in a clean
clone of commit 7407678, *Release 1.2 run of record*) carries the spares
with the balanced chains. The run of record itself (commit 4d17086) has the
same figures at detailed placement (79,310 cells, setup -46.3 ps); from the
tree stage on, its figures are in that record. The first rebuild's stages
against those of the release 1.1 run of record, from the flow's
stage metrics (slack on the flow SDC, both corners, with the placement's
estimates up to global route and the extracted SPEF at the final report):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Release 1.1
     - Release 1.2 (spares, balanced chains)
   * - Detailed placement: cells, utilisation
     - 78,058, 52.2%
     - 79,310, 52.6%
   * - Detailed placement: setup WNS, TNS
     - -39.8 ps, -161.4 ps (11 endpoints)
     - -46.3 ps, -1,103.0 ps (35 endpoints)
   * - Clock tree stage: hold cells added
     - 2,295
     - 821
   * - Clock tree stage after repair: setup, hold
     - +14.2 ps, +2.4 ps
     - +25.9 ps, +8.5 ps
   * - Global route: overflow, wire length
     - 0, 889,655 um
     - 0, 891,855 um
   * - Global route: setup, hold
     - +10.3 ps, +9.6 ps
     - +22.0 ps, +10.0 ps
   * - Global route: cells, utilisation
     - 87,860, 55.5%
     - 88,218, 55.8%
   * - Final report before the ECO: setup, hold
     - +10.1 ps, +0.9 ps
     - +23.1 ps, +0.4 ps

At placement the worst paths are the core reset's fan-out to the staging
registers (-46.3 ps at ``u_staging.desc_head[26]``), as in release 1.1, and
the tree stage's repair met them. The spares cost 0.3 to 0.4 points of utilisation
and 2,200 um of global route wire (0.25%), and global route stayed without
overflow on every layer (M3 at 34.2% of its capacity, the most used).

Leakage was read at SS on the two placed databases (``report_power``,
``func_200g``, default activity): 1.759 mW in release 1.1 and 1.771 mW with
spares. The spare and tie cells leak 11.6 uW. Their flops' clock pins draw
0.41 mW of internal power at SS at 937.5 MHz, about 0.9% of the placed
design's 44.7 mW, which the clock report's sinks and the sign-off power
include.
