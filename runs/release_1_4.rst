Release 1.4 rebuild
===================

Release 1.4 carries the RTL that mends RY-1 to RY-3 of the design review
(commit f5e08ba) and the outline of RY-4, set at 48% of that RTL's
synthesis. It is built by ``make signoff FLOW_CORES=12`` in a clean clone
with ``build/`` on a local disk under /var/cache.

Cell count
----------

The first synthesis of the mended RTL, with ABC's buffers as before, gave
112,744 cells against the sign-off ceiling of 100,000. Against the netlist
with the generations alone (83,464), the descriptor columns added 13,464
flops and 12,485 inverters::

    13464 DFFHQNx1_ASAP7_75t_L 18368 31832
    12485 INVx1_ASAP7_75t_R 9261 21746

The flops have only an inverted output, so each stage of a column that
copies the stage above needed an inverter on every bit. Alternate stages
now hold the descriptor inverted, which gave 100,565 cells. Synthesis then
left buffering to placement (``flow/synth.tcl`` maps ABC's buffer cells back
to wires), which gave 94,247 cells on commit 4b36a1c and 93,905 on f5e08ba
(93,897 standard cells and 8 macros).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist
     - Cells
     - Area (um2)
   * - Release 1.3 RTL (db44eda)
     - 79,421
     - 20,494
   * - Generations and descriptor columns, ABC buffers
     - 112,744
     - 25,842
   * - Alternate stages inverted
     - 100,565
     - 25,317
   * - Synthesis without ABC's buffers (4b36a1c)
     - 94,247
     - 24,853
   * - Command-port mend merged (f5e08ba)
     - 93,905
     - 24,832

The outline at 48% of 24,832 um2 is a core of 287.712 um by 179.82 um and a
die of 294.624 um by 184.14 um (54,252 um2). The die-area goal of 44,300 to
45,800 um2 is listed in ``signoff/pending``.

First attempt
-------------

A clean clone of f5e08ba ran synthesis and the floorplan. Without ABC's
buffers, the floorplan's sizing pass would have timed nets of hundreds of
loads unbuffered (its first report read -48.5 ns at
``u_staging.desc_head[10]``), so ``REMOVE_ABC_BUFFERS`` now skips it and
placement buffers the nets. Global placement then took 38 min, 2,477 of its
2,843 iterations in the routability loop (final weighted congestion 1.041),
and the scan stitch that follows stopped::

    [ERROR FLW-0915] no second stage after u_ring_node.u_req_sync.stage1_q$_DFF_P_

Before global placement the first stage's QN drives one inverter, which
drives the second stage. The stitch looked through one inverter or buffer
only. It now follows up to four and names the loads of the net when it
stops. In the second attempt, timing-driven global placement put a buffer
between the first stage's QN and that inverter (``place43201``, BUFx2), and
the stitch found the second stage through both. The 31,832 scan flops form
16 chains of 1,989 or 1,990 flops (even split 1,989.5).

Placement timed against a lost exception
----------------------------------------

The second attempt placed the design (global placement 38 min again, the
design at 58% utilisation) and reported a worst setup slack of -819.6 ps and
a TNS of -6.86e6 ps at detailed placement. The worst paths, such as
``rdd_valid`` to ``u_matcher.rdd_ready`` and the staging head register,
were held to 250 ps::

    250.00  250.00   max_delay
    -819.60   slack (VIOLATED)

The 250 ps bound of the pointer crossings (``-from {core_a fabric} -to``
the 24 first-stage D pins) had lost its ``-to`` list:
``1_synth.sdc`` names the 24 pins, and ``2_1_floorplan.sdc`` holds
``set_max_delay -from [list core_a fabric] 250`` alone, which bounds every
path from those clocks. The floorplan read the SDC and then swapped the
flops for scan flops, and the swap rebuilds each flop, so the exception's
pins were gone. The run was stopped in the clock tree stage. From commit
736c217 the swap runs on the synthesised database before the floorplan
reads the SDC, and the floorplan's SDC keeps the 24 pins.

The order of those steps, and the bound, are those of release 1.3, so its
placement was timed the same way. From the clock tree stage on the flow
reads the mode SDC afresh, so its later stages were not affected. This was
reasoned from the scripts and was not rerun.

Third attempt
-------------

The same clone, brought to commit 736c217 (RTL unchanged, synthesis kept,
the scan swap and everything from the floorplan on run again), started at
21:27 UTC. Global placement took 37 min. With the bound on its 24 pins, the
timing-driven placement grew the cell area by 2.6% (11.6% in the second
attempt), and detailed placement ends with the design at 55% utilisation,
worst setup slack -27.6 ps and TNS -382.9 ps with ideal clocks
(``3_detailed_place.rpt``; the worst endpoint is
``u_placement.result_fifo.wr_to_rd.stage1_q[3]``). The picture is
``runs/release_1_4_placed.png`` (``flow/layout_image.py``, placed view).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Utilisation
   * - Second attempt, bound lost
     - -819.6
     - -6,856,579
     - 58%
   * - Third attempt
     - -27.6
     - -382.9
     - 55%

The clock tree stage built a core tree of 2,487 leaf units and 6 levels of
buffers, a fabric tree of 303 units and 5 levels, and 1,481 clock buffers
in all. The scan clock reaches the core tree's registers at 350.4 to
411.3 ps (estimated wires, SS), against the own check's insertion limit of
350 ps, and spreads 67.5 ps over the three trees::

    [INFO FLW-0946] scan clock at the core tree: 350.4 to 411.3 ps, centre 380.9 ps
    [INFO FLW-0950] scan clock over the three trees: 343.9 to 411.3 ps, spread 67.5 ps

Before repair the stage read -282.0 ps setup and -67.7 ps hold. Repair
ended at +32.5 ps setup, 2.5 ps inside its 35 ps margin, and -14.8 ps hold.
Hold repair placed 5,450 buffers (+3.7% area) and stopped at a pointer
synchroniser's first stage::

    final | 0 | 5450 | 0 | +3.7% | -15.880 | -113.360 | u_placement.result_fifo.wr_to_rd.stage1_q[1]$_DFF_P_/D

The same kind of endpoint was left short by repair in release 1.3 and closed
by the ECO's third round, which buffers the pin.

Global route (37.6 min) ends with no overflow on any layer and 1,326,872 um
of wire (the release 1.3 run of record had 871,170 um routed), M3 the
fullest at 39.3%. Its repair ends at +35.1 ps setup and +2.7 ps hold in the
flow's view, after 118 more hold buffers.

Detailed route (33.4 min at 12 threads, 23.1 GB) ended with no violation
and 1,104,137 um of wire. The base final report, with extracted wires,
gives 121,734 standard cells and::

    group   setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
    core_a        7.8        0.0        0      -0.2      -0.2        1
    fabric       29.9        0.0        0       7.3       0.0        0
    scan       1171.6        0.0        0      -9.8     -53.9        9

Setup is met in every group. Ten hold endpoints fail in the flow's view,
which the ECO rounds are written to repair. The ECO stage was started again
on this database and stopped in its first round's detailed route, after 22
minutes, to free the machine for the release 1.5 rebuild
(``runs/release_1_5.rst``), which replaces this layout. No ECO round, own
check or sign-off run has been made on release 1.4.
