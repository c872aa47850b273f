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

Failures
--------

``make place`` failed at its last step, the floorplan rule script::

  FAIL  scan enable: 176 scan flops with SE off scan_en spare_SDFHx1_g0_0_0 spare_SDFHx1_g0_0_1 spare_SDFHx1_g0_1_0

The rule holds every SDFH to ``scan_en``, and the spare flops are not scan
flops. The CI check of the constraints on the globally placed database
(``flow/ci_checks.tcl`` in ``func_200g``) failed too, because the spare
flops' clock pins are unclocked::

  Warning: There are 176 unclocked register/latch pins.
  [ERROR FLW-0921] check_setup is not clean in func_200g

The scan stitch takes every SDFH instance and would make each group's flops
a clock domain of their own, which stops it with FLW-911. The trial ran
with a copy of the stitch that leaves out instances named ``spare_*``, given
as ``POST_GLOBAL_PLACE_TCL`` on the command line. The three scripts must
leave the spare flops out before spares can land in the flow.
