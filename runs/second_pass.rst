Clock tree and routing, second pass
===================================

The placed database of *First synthesis and placement* (``3_place.odb``,
74,273 cells) was taken through clock tree synthesis and global routing with
``make -f flow/flow.mk cts grt FLOW_CORES=8``. Each stage starts from the
database that the stage before it saved. The RTL was not synthesised again,
so the figures below are for the RTL of the first pass.

Clock tree
----------

The tree is built from SLVT buffers (BUFx4, BUFx8 and BUFx12) and estimated
with M5 resistance. The eight SRAM clock pins are taken off the core clock
before the tree is built and each is hung on the nearest leaf of the register
tree afterwards. The mode SDC (``func_200g``) is then read again, so that the
port budgets follow the mean register clock arrival, and setup and hold are
repaired at both corners with a hold margin of 10 ps.

The first tree missed the insertion and skew limits in both rate
modes. Three causes were found in its paths:

- The tree builder moved the OR3 of the core clock mux from the north centre
  to the middle of its sinks, 80 um from its three clock gates. The rate a
  gate then drove 17 fF and took 47 ps. The mux cells of the three clocks are
  now locked before the tree is built.
- Each rate clock pin feeds its gate and one synchroniser mux a few um away,
  and the builder put two buffer levels (45 ps) in front of them.
- The builder balanced ``core_b`` against its own synchroniser by putting
  delay buffers in the shared core tree. One of them added 62 ps to a branch
  of core registers in 200G.

The last two are taken out after the tree is built (``flow/cts_post.tcl``).
The rest of the insertion delay is structural. The builder puts the 43 clock
gates of each clock on a macro tree of their own, whose leaves reach up to
four gates across 168 um, and balances the register tree to the slowest
gated branch with delay buffers at its root. The latest gated branch alone
reaches 437 ps, so no balancing of the register tree can bring the clock
within 350 ps. The builder's options were tried on the tree alone (before
repair and legalisation), with none better than the hooks above:

==================================================  =============  ===========  =============  ===========
Tree (before repair)                                core_a insert  core_a skew  fabric insert  fabric skew
==================================================  =============  ===========  =============  ===========
stock builder                                       527            130          414            101
``-delay_buffer_derate 0``                          526            143          423            105
``-no_insertion_delay``                             574            460          409            168
sink clusters of 30 within 80 um                    541            137          408            86
mux cells locked, pin buffers taken out             457            129          406            96
as above, core_b delay buffers taken out (adopted)  447            119          406            96
as above, ``-balance_levels``                       447            119          406            96
as above, gate clusters of 2 within 30 um           460            144          387            91
as above, sink clusters of 10 within 25 um          458            140          405            110
all delay buffers taken out                         438            340          394            103
==================================================  =============  ===========  =============  ===========

Figures are in ps at SS from ``scripts/clock_report.tcl``, the latest and the
spread of the rising clock arrival at the registers, OCV derate included.

After repair and legalisation the adopted tree gives these figures
(``make -f flow/flow.mk clock-report``, wires estimated from placement):

=========  ======  =========  ===========  =========  ==============
Mode       Clock   Registers  Insert (ps)  Skew (ps)  SRAM pins (ps)
=========  ======  =========  ===========  =========  ==============
func_200g  core_a  13,027     433.6        98.3       392 to 420
func_200g  fabric  3,636      400.8        90.9
func_200g  ring    142        182.2        22.2
func_100g  core_b  13,027     437.2        359.1      396 to 424
func_100g  fabric  3,636      400.8        90.9
func_100g  ring    142        182.2        22.2
=========  ======  =========  ===========  =========  ==============

In 100G the two flops of the core_b select synchroniser are clocked at 78 ps,
ahead of the tree, because the builder balanced them by delaying the tree
and those buffers were taken out. Leaving those two flops aside, the core_b
spread is that of core_a. The core_a synchroniser was balanced on its own branch and stays
within the core_a spread. SLVT cells are 8,743 of 91,191 (9.6%).

The tree missed its limits, and routing was started on it so that the
routing figures were known. The next step for the clock is a trunk of its
own for the clock gates: one buffer level from the OR3 to each group of
gates, placed beside them, with the gated and free registers then built
with ``-clk_nets`` from the gate outputs and the trunk taps, so that the
builder has no macro tree to balance against.

Timing after the tree
~~~~~~~~~~~~~~~~~~~~~

The tree step repaired 1,964 setup endpoints (worst -256 ps, mostly clock
gate enables, whose gates sit early on the macro tree) and 6,912 hold
endpoints (worst -61 ps at FF) with 30 buffers, 66 resized cells and 6,039
hold buffers. Placement estimates, propagated clocks, ``func_200g``:

======  ==============  ===========  =============
Clock   Setup WNS (ps)  Setup TNS    Hold WNS (ps)
======  ==============  ===========  =============
core_a  +0.7            0            +2.5
core_b  +1955.9         0            +15.1
fabric  +8.3            0            +9.8
ring    +5095.0         0            +11.0
======  ==============  ===========  =============

Global route
------------

Global route overflowed on both trees, with the platform's capacity margin
of 0.25 on every layer:

======================  ======================  =====================
Iteration               Horizontal overflow     Vertical overflow
======================  ======================  =====================
5, first tree           4,883                   18,190 or more
5, adopted tree         4,444                   17,798 or more
10, adopted tree        1,869                   12,995
======================  ======================  =====================

The report lists at most 10,000 gcells of one direction, so the vertical
figures of iteration 5 are lower bounds. After ten iterations the router
took the non-default rule off nine clock nets and started again twice. The
run was stopped after 35 minutes in the third round, since it was not
converging.

The map (``build/flow/pictures/overflow_iteration10.png``, red horizontal,
blue vertical) shows two regions:

- Horizontal overflow over the west macro of each staging pair, where M6 is
  the only west-to-east layer (capacity 6 in a 0.57 um gcell). This is the
  crossing of the staging field described under *Routing over the macros* in
  the specification, and the map now puts figures on it.
- Vertical overflow in the west band between 60 and 105 um from the south
  edge, and over the west macro column at the same height. Its nets are the
  matcher's own logic (the expected-PSN selection and compare and the
  read-tracking data), which the placer packed into the 38 um band beside
  the macro pins.

A last global route was run with ``-congestion_iterations 2
-allow_congestion`` and ``SKIP_INCREMENTAL_REPAIR=1``, only to obtain a
database and a final overflow figure. After each pair of iterations the
router again took the non-default rule off a few clock nets and started
over, 54 nets in all, and finished after 13 minutes with this table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              821759        335985           40.89%             2 /  1 / 187
    M3             1125246        750719           66.72%             1 /  7 / 6011
    M4              865009        311424           36.00%             5 /  1 / 1631
    M5              936029        549051           58.66%             1 /  8 / 11230
    M6              692174        250835           36.24%             5 /  1 / 3372
    M7              696238        357372           51.33%             1 /  5 / 5385
    Total          5136455       2555386           49.75%            15 / 23 / 27816

The stage then stopped in its power recovery step, whose incremental route
does not take ``-allow_congestion`` (GRT-0116), so no ``5_1_grt.odb`` was
written. The map of that route is ``build/flow/pictures/congestion.png``,
drawn from ``congestion.rpt`` over the tree database.

The floorplan leaves the platform's capacity margin of 0.25 on every layer
in the database, and the global routes above used it. A route of the
same tree with 0.10 on every layer (set before the route, five iterations,
``-allow_congestion``) came to 115 overflows in 11 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              969725        327184           33.74%             0 /  0 /  0
    M3             1321633        793012           60.00%             0 /  1 / 12
    M4              973285        278490           28.61%             1 /  1 /  8
    M5             1066687        534849           50.14%             0 /  2 / 40
    M6              896358        243760           27.19%             1 /  0 / 28
    M7              906966        340280           37.52%             1 /  2 / 27
    Total          6134654       2517575           41.04%             3 /  6 / 115

The margin of 0.10 is now set in ``flow/global_route_pre.tcl``, and the
stage was run again with it and the stock 30 iterations
(``make -f flow/flow.mk grt FLOW_CORES=8``). Its overflow, from the
congestion reports:

=========  ==========  ========
Iteration  Horizontal  Vertical
=========  ==========  ========
5          65          113
10         16          63
15         9           27
20         0           1
=========  ==========  ========

The one gcell left at iteration 20 is at (59.3, 80.4) um, on the pin edge
of the west macro column. Iteration 21 had run for over ten minutes when the
stage was stopped at the end of this pass, so it wrote no database and its
repair after the route did not run. The map of iteration 5 at this margin is
``build/flow/pictures/congestion_margin010.png``.

Whether the detailed router absorbs the tracks that the smaller margin hands
out was not found out. The west band and the staging crossing stay the fullest regions,
and more room for both is floorplan work: a wider west band or the matcher's per-QP state spread north and
south of the column, and part of the west-to-east traffic through the north
and south bands, as the specification plans.

Detailed route, fill and final views
------------------------------------

Detailed route, fill, ``6_final.odb``, ``6_final.gds`` and the final report
at both corners were not run, because no global route converged in time.
The flow targets for them (``route`` and ``final`` in ``flow/flow.mk``) and
the final report hook, which reads the extracted SPEF once for each corner
(``flow/final_report_post.tcl``), are therefore untested. The sign-off run
on the final database was not made.

Stages
------

==========  ==================  ==========  ============  ===========  ========  ==========
Stage       Setup WNS (ps)      TNS (ps)    Hold (ps)     Overflow     DRC       Cell area
==========  ==================  ==========  ============  ===========  ========  ==========
place       -72.6 (core_a)      -9,772      not read      not run      not run   11,487 um2
cts         +0.7 (core_a)       0           +2.5 (FF)     not run      not run   13,218 um2
grt         not read            not read    not read      27,816       not run   13,218 um2
grt (0.10)  not read            not read    not read      1            not run   13,218 um2
==========  ==================  ==========  ============  ===========  ========  ==========

The placement line is from *First synthesis and placement*, before any
repair (core_a and fabric TNS added). The cts line is at SS for setup and
FF for hold on placement estimates, with 91,191 standard cells, 57%
utilisation with the macros, and 9.6% SLVT. The grt overflows are the
router's total at a margin of 0.25 and the count at iteration 20 at 0.10.
Neither route wrote a database. Insertion
delay and skew miss their limits in both rate modes, as tabled above.

Unchecked
---------

- The RTL that landed after the first placement was not synthesised, so
  every figure here is for the first pass's netlist.
- ``scan_en`` reaches 16,902 pins through no buffer (GRT-0281). It is held
  constant in every mode, so repair leaves it alone, but the sign-off
  electrical check has not been read on it.
- The pictures are ``build/flow/pictures/placed.png`` (cells, registers in
  blue, clock gates and tree buffers in red), ``cts.png`` (each tree net
  drawn from driver to load, core blue, fabric orange, ring green),
  ``overflow_iteration10.png``, ``congestion.png`` and
  ``congestion_margin010.png``. They are drawn by
  ``flow/layout_image.py``, because the OpenROAD GUI writes no image in
  this headless setup. There is no routed picture.

Clock tree on the placement of record
-------------------------------------

The placement of commit cd4c472 (chains stitched band by band, every clock
met before repair) was taken into ``make -f flow/flow.mk cts`` on 8 threads.
The tree was built and setup repaired (79 endpoints), but hold repair stopped
on the buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 8514 endpoints with hold violations.
       0 |  0 |     0 | 0 | +0.0% | -78.407 | -106431.102 | u_matcher.desc_word[9]/D
   final |  0 | 16138 | 0 | +5.4% | -36.663 |   -1546.936 | u_staging.gen_desc[8].entry[47]/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The first pass needed 6,039 hold buffers. The scan links are now a few um
long, where before they averaged 22 um, so each shift path from QN to the next
SI lost the wire delay that had covered its hold check, and the flow SDC
leaves ``scan_en`` free so that shift paths get hold repair. The worst
endpoint of the repair log is a scan flop's SI pin on 1,044 of its 1,064
progress lines, which points at those links, though the buffers were not
counted by endpoint. The next run should give each short link a delay cell of its own at stitching
(the HB delay cells are barred by the platform's ``*xp*`` rule and need to be
allowed for this), or stitch with the chain order kept but the SI taken from
a flop a few places away, and then compare the hold buffer count. No database
of this tree was written, and its insertion delay and skew were not read.
