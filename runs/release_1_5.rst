Release 1.5 rebuild
===================

Release 1.5 carries the RTL that mends RZ-1 of the design review (the abort
quarantine, commit bee4d61) and the outline of RZ-2, set at 48% of that
RTL's synthesis. It is built from a clean clone of bee4d61 with ``build/``
on a local disk under /var/cache, by the stages of ``make signoff
FLOW_CORES=12`` run in order (``make -f flow/flow.mk place``, then ``cts grt
route final eco``); the sign-off run and the own checks follow on the same
database.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Flops
     - Area (um2)
   * - Release 1.4 RTL (f5e08ba)
     - 93,905
     - 31,832
     - 24,832
   * - Release 1.5 RTL (bee4d61)
     - 95,501
     - 32,095
     - 25,002

The cell figures count the eight macros. The 263 new flops are the
quarantine vector (256), placement's outstanding-burst count (6) and the
registered idle signal. At 48% the outline is a core of 288.576 um by
180.36 um (668 rows) and a die of 295.488 um by 184.68 um, 54,571 um2 at an
aspect ratio of 1.600, inside the die-area goal of 53,350 to 55,150 um2.

Placement
---------

Global placement took 32 min. Detailed placement ends with the design at 55%
utilisation, worst setup slack -131.8 ps and TNS -1,328.8 ps with ideal
clocks (``3_detailed_place.rpt``). The worst path is new with the
quarantine: the held command's tag selects its busy and quarantine flags
through a 256-way multiplexer, which synthesis built as a chain of AND3 and
OR3 cells, and the result selects the command table's address::

    u_completion.held_tag[0]  ->  ...  u_completion.install_fire  ->  u_completion.u_table.u_macro
    -131.75   slack (VIOLATED)

The picture is ``runs/release_1_5_placed.png`` (``flow/layout_image.py``,
placed view of ``3_place.odb``).

Clock tree
----------

The stage built a core tree of 2,573 leaf units and 6 levels of buffers, a
fabric tree of 295 units and 5 levels, and 1,481 clock buffers in all. The
scan clock reaches the core tree's registers at 340.5 to 396.2 ps
(estimated wires, SS)::

    [INFO FLW-0946] scan clock at the core tree: 340.5 to 396.2 ps, centre 368.3 ps
    [INFO FLW-0950] scan clock over the three trees: 329.1 to 396.2 ps, spread 67.1 ps

Before repair the stage read -228.2 ps setup and -55.4 ps hold. Repair ended
at +28.5 ps setup and -19.3 ps hold, after 851 hold buffers (hold TNS from
-65,054.7 to -95.4 ps). The endpoints left short are the first stages of
pointer synchronisers in the scan group, as in releases 1.3 and 1.4::

    final | 0 | 851 | 0 | +3.8% | -19.330 | -95.414 | u_placement.result_fifo.wr_to_rd.stage1_q[1]$_DFF_P_/D

Global route
------------

Global route ends with no overflow on any layer and 1,333,532 um of wire,
M3 the fullest at 39.6%. Its repair ends at +35.1 ps setup and +10.0 ps
hold in the flow's view, after 1,633 more hold buffers, so the pointer
synchronisers left short at the tree stage are met there.

Detailed route and final report
-------------------------------

Detailed route (35.9 min at 12 threads, 23.5 GB) ended with no violation
and 1,106,105 um of wire. The base final report, with extracted wires,
gives 123,699 standard cells and::

    group   setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
    core_a       -1.2       -1.2        1      -7.8     -59.1       22
    fabric       51.8        0.0        0       1.2       0.0        0
    scan       1193.3        0.0        0      -7.8     -59.1       22

The setup endpoint is the CQE read's error flag (``u_completion.pick_tag``
to ``u_completion.read_error``), and the hold endpoints are stage-to-stage
copies in the staging buffer's descriptor columns. The ECO rounds are
written to repair both kinds.

ECO
---

The ECO stage reads the sign-off parasitics of the routed database and
repairs in three rounds, each rerouting the nets of changed cells and their
neighbours. Each round's detailed route finished at its first attempt
(``FLW-0955``). The eco variant's final report after each round reads:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Database
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold failing
     - Standard cells
   * - Routed, before the ECO
     - -1.2 (``core_a``)
     - -7.8
     - 22
     - 123,699
   * - After round 1 (1,067 hold buffers)
     - +18.4
     - -1.3
     - 2
     - 124,835
   * - After round 2
     - +18.3
     - +8.5 (scan)
     - 0
     - 124,947

Round 1 rerouted 2,196 nets of changed cells and 20,622 neighbours (31
min), and round 2 212 and 3,215 (22 min). Round 3 started from a database
with every group met and placed 15 hold buffers within the repair margin.

Round 3 routed at its first attempt. The eco variant's final report after
it reads +18.3 ps setup (``core_a``) and +8.5 ps hold (scan) with no failing
endpoint, 124,962 standard cells. The whole flow took 4 h 30 min.

Own checks
----------

``make own-checks`` in the same clone, on the eco variant's database, took
22 min. Every check passed except the clock report:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Four-state reset simulation, depth simulation
     - pass (RTL read through yosys read_slang, since Icarus rejects three
       constructs of the RTL)
   * - Minimum pulse width, both rate modes at SS, FF and TT
     - 32,348 pins each, worst slack 412.1 ps (200G, SS)
   * - Floorplan and scan rules
     - 55 of 55
   * - Spare cells
     - 126 groups, 1,638 spares, every type within 32.77 um against 60 um
   * - Scan shift through the 16 chains
     - pass
   * - Clock report, SS and FF
     - miss, see below

::

    corner SS
    func_200g  core_a   28505   407.1   322.4   84.7   343.4 to 373.9  MISS
    func_200g  fabric    3702   351.2   286.9   64.4                -  MISS
    scan_shift scan     32351   410.0   320.5   89.4   346.2 to 376.8  MISS
    corner FF
    scan_shift scan     32351   297.5   211.1   86.4   237.9 to 264.4  MISS

The columns are registers, insertion, least arrival and skew in ps. The
limits are 350 ps of insertion and 80 ps of skew. Release 1.2 met them on a
die of 42,976 um2 (344.0 ps core, 347.7 ps scan); this die is 54,571 um2,
and the tree keeps six levels with longer top nets that the flow does not
hold to the upper layers. The row stays in ``signoff/pending``.

Sign-off run
------------

``signoff run signoff/lympstone_wmr.toml --record --out build/signoff/full``
in the same clone, brought to commit 3ac7d7d (bench, documents and run
records only since bee4d61), took 78 min. It passed 28 checks and failed
one::

    ERROR faults       9 of 10 items passed, 1422 s
            error carry_hold_limit_late: patch exited with 1: 1 out of 1 hunk FAILED
    SIGNOFF FAIL lympstone_wmr (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The fault patch's context still named the nine-bit tag of release 1.3
(``BURST_WIDTH = 26 + 8 + 9 + 1``), so it had stopped applying with the
release 1.4 RTL; the change is in the patch's context only. Every other
check passed on the database, among them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +18.5 ps (``func_200g``, SS)
   * - Hold slack, worst mode and corner
     - +8.5 ps (``scan_shift``, FF)
   * - Placed cells, utilisation
     - 124,962, 60.3%
   * - Wire, vias, router violations
     - 1,108,273 um, 1,368,208, 0
   * - DRC
     - 0 markers beyond stock blocks'
   * - Static IR drop
     - 0.81% (5.7 mV)
   * - Power, ``test=workload``
     - 91.7 mW
   * - Die
     - 54,571 um2, aspect 1.600 (goals pass)
   * - Lines, branches, mutants
     - 99.3%, 98.8%, 30 of 30 and 20 of 20

The figures are in ``runs/signoff.csv``.

With the patch mended (commit bf44748), ``signoff run --only
faults`` on the same database passed 10 of 10 faults (27 min). Every
sign-off check has therefore passed on this database, but in two runs, not
in one ``signoff run`` with a SIGNOFF PASS verdict, so release 1.5 is not
signed off.

Hand-off and rate switch
------------------------

``make handoff`` and ``make handoff-check`` on this database and the sign-off
run's parasitics gave ``HANDOFF CHECK PASS (0 failures)``, every view read
back. ``make rate-switch-sdf`` passed at SS and FF: 162 of 162 mirror
packets, 69,510 of 69,510 local bytes, no byte duplicated and 48 of 48
CQEs; the narrowest pulse at a sampled register clock pin was 453 ps (low)
against at most 37.8 ps required. ``signoff run --release`` was not run.

