Hand-off views
==============

Release 1.1 views
-----------------

Cause
~~~~~

``write_timing_model`` gives each output one arc from each clock edge or
input, built from the latest arrival, and it sets the SDC's derates aside
while it writes the check arcs. Release 1.0 handed off that one view, so a
chip timing hold at the registers behind the block saw the latest arrival.
Its check left output hold, through hold and every row with derates
unjudged.

The abstract was written by ``write_abstract_lef -bloat_occupied_layers``,
which lays one obstruction over the whole die on each used layer, the pins
included. The GDS was copied and never compared with the abstract.

Fix
~~~

Each mode and corner is written in a session of its own
(``flow/handoff/timing_model.tcl``). ``write_timing_model`` writes its view
from the hand-off SDC without the port drivers and loads. The same session
then measures the flat block: each input's slack and arrival with and
without the SDC's drivers, loads and derates, each output's latest and
earliest arrival from each clock, and each path from an input to an output.
``flow/handoff/timing_views.py`` turns the one view into two.

- The late view keeps the latest arrivals and the early view
  (``_early.lib``, loaded with ``read_liberty -min``) the earliest. Each
  delay table is moved so that, at the SDC's load and with the SDC's driver
  on the clock pin, it gives the block's derated arrival divided by the
  chip's derate (late 1.05, early 0.95).
- The check arcs of both views carry the block's derates, the SRAMs' 10%
  included. They are moved by the change of the port's slack less the change
  of its own arrival, and the SDC driver's delay into the pin's lumped
  capacitance is taken out again.

``flow/handoff/abstract_lef.py`` cuts each routing layer's obstruction back
from every pin shape on that layer by the layer's widest spacing (0.072 um).
``scripts/check_handoff.py`` now judges every row, both views, with and
without derates, against flat timing with the same SDC and parasitics. Its
pass band (2 ps optimistic, 10 ps pessimistic, and without derates also the
derates' own effect on the port's flat slack) was committed in 797206b,
before any comparison of the new views. It also checks that no pin shape
lies under an obstruction on its layer, that the obstructions leave open
only that clearance, and that the GDS (KLayout) has the abstract's boundary,
every pin shape on its pin layer and a label of each pin on its own shapes,
with the layer numbers read from the flow's ``asap7.lyt``.

First comparison, on a placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts were first run on the trial flow's ``3_4_place_resized.odb``
with parasitics from ``estimate_parasitics -placement`` and a GDS streamed
from its DEF by KLayout, before the trial was routed. The check failed on
input hold with derates::

   FAIL func_200g SS derated input hold: 87 ports outside the band, worst cmd_qpn[0] at +8.5 ps
   FAIL scan_shift SS derated input hold: 98 ports outside the band, worst scan_in[12] at +31.9 ps

The check arcs had been corrected at the port's first load, where flat
timing sees the driver's delay into the routed net. The wrapper, like a
chip, drives the view's pin capacitance lumped (27.2 fF on ``cmd_qpn[0]``),
and OpenSTA adds the driving cell's delay into that load less its delay into
none (6.67 ps into the 3.24 fF of ``clk_core_a`` at SS). The views now take
out that lumped delay, computed from the driving cell's table in the same
way, and the next comparison on the same database passed, with every row
with derates within 0.05 ps.

Runs on the trial database
~~~~~~~~~~~~~~~~~~~~~~~~~~

The database is the trial flow's base variant of release 1.0 (commit
abc4cca, no ECO stage, die 262.224 x 163.89 um, routed 19:31 UTC). Its
sign-off parasitics were extracted from this repository's root, and the
views were written and checked with the scripts of commit e6fad41::

   signoff run signoff/lympstone_wmr.toml -D final=<trial>/results/asap7/lympstone_wmr/base \
     --only parasitics --out build/signoff/trial -j 4
   make handoff HANDOFF_RESULTS=<trial>/results/asap7/lympstone_wmr/base \
     HANDOFF_PARASITICS=build/signoff/trial/parasitics
   make handoff-check HANDOFF_RESULTS=<trial>/results/asap7/lympstone_wmr/base \
     HANDOFF_PARASITICS=build/signoff/trial/parasitics

The parasitics check passed (3 of 3 items, 7.4 min). ``make handoff`` took
7.4 min on four single-thread sessions and the check 5.9 min. Both were run
again from an empty ``build/handoff`` with the scripts of commit 8eef053,
which wrote the same Liberty and LEF files byte for byte and gave the same
check figures, in 12 min for the two. Every view was
written and every SDC read back without a warning::

   PASS  parasitics   3 of 3 items passed, 442 s
   pin_order: 2808 signal pins, 48 supply straps
   abstract_lef: obstructions cut back from the pins on 3 layers (M4 0.072 um, M5 0.072 um, M7 0.072 um)
   [INFO FLW-0961] 16 scan inputs drive a chain
   [INFO FLW-0965] 0 loaded drivers without parasitics
   timing_views: 4732 check values derated, 10 kept on asynchronous inputs, 3090 delay tables set to the measured arrivals, derates late 1.05 early 0.95
   timing_views: 4812 check values derated, 0 kept on asynchronous inputs, 3134 delay tables set to the measured arrivals, derates late 1.05 early 0.95
   HANDOFF CHECK PASS (0 failures)

The sessions also report the flat worst slacks of the base variant, among
them a hold slack of -1.4 ps at FF, which the ECO stage that this trial
left out is there to repair.

View slack less flat slack per port in ps, a positive figure being
optimistic, with the SDC's derates (derated) and without them (plain). The
ports held by case analysis, and in the functional modes the four
asynchronous inputs, are left out.

==========  ======  =============  =====  =========  =========  =========  =========
Mode        Corner  Paths          Ports  Derated    Derated    Plain      Plain
                                          lowest     highest    lowest     highest
==========  ======  =============  =====  =========  =========  =========  =========
func_200g   SS      input setup    1,183        0.0        0.0      -37.5      -15.6
func_200g   SS      input hold     1,183        0.0        0.0      -29.8      -14.0
func_200g   SS      output setup   1,545        0.0        0.0        0.0        0.0
func_200g   SS      output hold    1,545        0.0        0.0        0.0        0.0
func_200g   FF      input setup    1,183        0.0        0.0      -22.2       -9.4
func_200g   FF      input hold     1,183        0.0        0.0      -18.6       -8.6
func_200g   FF      output setup   1,545        0.0        0.0        0.0        0.0
func_200g   FF      output hold    1,545        0.0        0.0        0.0        0.0
func_100g   SS      input setup    1,183        0.0        0.0      -37.6      -15.6
func_100g   SS      input hold     1,183        0.0        0.0      -29.8      -14.0
func_100g   SS      output setup   1,545        0.0        0.0        0.0        0.0
func_100g   SS      output hold    1,545        0.0        0.0        0.0        0.0
func_100g   FF      input setup    1,183        0.0        0.0      -22.2       -9.4
func_100g   FF      input hold     1,183        0.0        0.0      -18.6       -8.6
func_100g   FF      output setup   1,545        0.0        0.0        0.0        0.0
func_100g   FF      output hold    1,545        0.0        0.0        0.0        0.0
scan_shift  SS      input setup    1,201        0.0        0.0      -37.7       -5.1
scan_shift  SS      input hold     1,201        0.0        0.0      -29.9       -4.7
scan_shift  SS      output setup   1,561        0.0        0.0        0.0        0.0
scan_shift  SS      output hold    1,561        0.0        0.0        0.0        0.0
scan_shift  SS      through setup      2        0.0        0.0        0.0        0.0
scan_shift  SS      through hold       2        0.0        0.0      -22.5      -21.9
scan_shift  FF      input setup    1,201        0.0        0.0      -22.3       -2.8
scan_shift  FF      input hold     1,201        0.0        0.0      -18.7       -2.6
scan_shift  FF      output setup   1,561        0.0        0.0        0.0        0.0
scan_shift  FF      output hold    1,561        0.0        0.0        0.0        0.0
scan_shift  FF      through setup      2        0.0        0.0        0.0        0.0
scan_shift  FF      through hold       2        0.0        0.0      -15.1      -13.5
==========  ======  =============  =====  =========  =========  =========  =========

With derates every port lies within -0.007 and +0.003 ps. Without derates
the outputs agree within 0.001 ps, and the inputs and the two reset paths
read pessimistic by up to 37.7 ps at SS and 22.3 ps at FF, which is the
derates' effect that their check arcs carry.

Run on the database of record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and ``make handoff-check`` ran on the release 1.1 database
of record (the ECO variant of the run in *Release 1.1 run of record*) with
its sign-off parasitics, at commit 30845d5, and ended
``HANDOFF CHECK PASS (0 failures)``. The table gives view slack less flat
slack in ps over the three modes, lowest and highest, a positive figure being
optimistic. Without derates a row may read pessimistic by as much as the
derates change its own flat slack, since its check arcs carry them.

======================  ======  ==============  ==============
Paths                   Corner  Derated         Not derated
======================  ======  ==============  ==============
input setup             SS      -0.0 to 0.0     -41.6 to -5.0
input setup             FF      -0.0 to 0.0     -24.6 to -2.8
input hold              SS      -0.0 to 0.0     -31.1 to -4.6
input hold              FF      -0.0 to 0.0     -19.1 to -2.5
output setup            SS      -0.0 to 0.0     -0.0 to 0.0
output setup            FF      -0.0 to 0.0     -0.0 to 0.0
output hold             SS      -0.0 to 0.0     -0.0 to 0.0
output hold             FF      -0.0 to 0.0     -0.0 to 0.0
through setup           SS      0.0             0.0
through setup           FF      0.0             0.0
through hold            SS      -0.0            -24.8 to -20.1
through hold            FF      -0.0            -15.6 to -12.6
asynchronous inputs     SS      -0.2 to -0.1    -11.0 to -3.2
asynchronous inputs     FF      -0.1            -5.2 to -1.6
======================  ======  ==============  ==============

Every pin shape lies outside the obstructions of its layer (1,147 on M4,
1,661 on M5 and 48 on M7, 0 covered). The GDS's boundary matches the LEF's
size, and its 1,147, 1,661 and 48 pin shapes on M4, M5 and M7 match the LEF's,
with each pin's label on one of its own shapes.

Release 1.0 style views
~~~~~~~~~~~~~~~~~~~~~~~

``--late-only`` makes the check time the view as ``write_timing_model``
wrote it in the same session (late arcs only, check arcs without derates),
which is how release 1.0 was handed off, except that its SDC load is no
longer read with the parasitics. On the same database it fails, as it
must::

   make handoff-check HANDOFF_RESULTS=<trial>/results/asap7/lympstone_wmr/base \
     HANDOFF_PARASITICS=build/signoff/trial/parasitics CHECK_ARGS=--late-only

.. code-block:: text

   FAIL func_200g SS underated output hold: 1545 ports outside the band, worst rsp_tready at +313.6 ps
   FAIL func_200g SS derated input setup: 1183 ports outside the band, worst rdd_qpn[2] at +41.3 ps
   FAIL func_200g SS derated output hold: 1545 ports outside the band, worst rsp_tready at +298.0 ps
   HANDOFF CHECK FAIL (51 failures)

Highest optimism over every mode and corner, in ps:

=============  ==============  ==============  ==============  ==============
Paths          Late only,      Late only,      Release 1.1,    Release 1.1,
               plain           derated         plain           derated
=============  ==============  ==============  ==============  ==============
input setup    +8.6            +41.5           -2.8            0.0
input hold     +10.0           +31.5           -2.6            0.0
output setup   +11.5           +12.1           0.0             0.0
output hold    +313.6          +298.0          0.0             0.0
through setup  +5.5            +5.8            0.0             0.0
through hold   -0.2            +22.1           -13.5           0.0
=============  ==============  ==============  ==============  ==============

The late-only view reads output setup 2 to 12 ps optimistic too. Its tables
add the SDC's 10 fF at the driver, lumped, where the routed block puts it
behind the output wire. Release 1.0's view, written with the load read
before the parasitics, read the same rows 18 to 25 ps pessimistic instead.

Abstract and GDS on the trial database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   LEF .../build/handoff/lympstone_wmr.lef: 2810 pins, 2856 rectangles
   DEF .../base/6_final.def: 2810 pins, 2856 rectangles
   obstructions M4: 1248 rectangles, 1147 pin shapes, 0 covered
   obstructions M5: 1663 rectangles, 1661 pin shapes, 0 covered
   obstructions M7: 51 rectangles, 48 pin shapes, 0 covered
   GDS .../build/handoff/lympstone_wmr.gds: boundary [(0,0;1048896,655560)] on DIEAREA 235/0, extent (0,0;1048896,655560)
   GDS M4: 1147 pin shapes against 1147 in the LEF, 1147 labels
   GDS M5: 1661 pin shapes against 1661 in the LEF, 1661 labels
   GDS M7: 48 pin shapes against 48 in the LEF, 2 labels

M1 to M3 and M6 keep one obstruction over the whole die. The GDS carries one
label for each supply net, on one of its 24 straps, so the check asks for a
label of each pin on one of its own shapes, not on every shape.

Check inputs
~~~~~~~~~~~~

Each new check of the abstract and the GDS was run once on a bad input, a
small block kept in ``tests/cases/`` (``handoff_block.def``, and the GDS
files written by ``handoff_gds.py``). The good abstract was made from the
release 1.0 style one by ``abstract_lef.py``, and
``handoff_open_obstruction.lef`` is a copy of it whose M7 obstruction stands
0.5 um off the straps::

   $PYTHON_EXE flow/handoff/abstract_lef.py --raw tests/cases/handoff_obstructed_supply.lef \
     --tech $TECH_LEF --out build/cases/handoff_block.lef
   $PYTHON_EXE scripts/check_handoff.py --views build/cases --abstract-only --lef LEF \
     --def tests/cases/handoff_block.def --gds tests/cases/GDS

with ``TECH_LEF`` and ``PLATFORM_DIR`` set as the flow sets them.

=====================================  ================================  ======  ========================================================
LEF                                    GDS                               Result  First failure
=====================================  ================================  ======  ========================================================
``handoff_block.lef`` (cut back)       ``handoff_block.gds.txt``         PASS
``handoff_obstructed_supply.lef``      ``handoff_block.gds.txt``         FAIL    pin VDD shape ('M7', 4000, 1000, 4544, 15000) lies under an obstruction on M7
``handoff_block.lef``                  ``handoff_boundary.gds.txt``      FAIL    GDS boundary [(0,0;82000,64000)] against the LEF's (0,0;80000,64000)
``handoff_block.lef``                  ``handoff_pin_shape.gds.txt``     FAIL    pin a shape (0,32000;800,32096) on M4 is not in the GDS
``handoff_block.lef``                  ``handoff_label.gds.txt``         FAIL    GDS label VDD on M7 at 57088,32000 lies on ['VSS']
``handoff_open_obstruction.lef``       ``handoff_block.gds.txt``         FAIL    M7 is open beyond the pins' clearance of 0.072 um, 26.858 um2 first at (3500,500;15044,15500)
=====================================  ================================  ======  ========================================================

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

``rate_sel``, ``core_rst_n``, ``fabric_rst_n`` and ``ring_rst_n`` land on
two-stage synchronisers. In the functional mode SDCs each is bounded from its
pin with ``set_max_delay -ignore_clock_latency 1000`` and its hold is cut.
``write_timing_model`` turned the input delay that names a clock into setup
arcs against the clock pins (five arcs, ``rate_sel`` having one against each
rate clock), which relate the input to a clock that it never meets. The
views kept those arcs, the check left the four pins out, and the
integration notes left the bound to the chip without saying what the block
uses of it.

The functional views now have no arc on these pins.
``flow/handoff/timing_views.py`` removes the check arcs (and fails on any
other kind of arc there) and writes ``lympstone_wmr_MODE_CORNER_async.txt``
with the bound, the internal delay and the budget of each pin. The internal
delay is the bound less the flat slack with derates, less the SDC driver's
delay into the lumped pin capacitance, rounded up to 0.1 ps. The check drops
the block's own bound from the wrapper SDC and puts the chip's in its place,
``set_max_delay -ignore_clock_latency`` at the table's budget and
``set_false_path -hold``, both ``-to`` the block's pin. The band and its
reason were written in the script before the comparison. A pin without a
budget or without a slack on either side fails.

The views and tables were written on the trial database and its sign-off
parasitics (copied to ``build/trial_parasitics`` with their times kept).
First the twelve Liberty files of a ``make handoff`` with the scripts of
9b5e390 were written again with those of commit 4e48ec6 (4.1 min). They
differ only in their header and the five removed arcs of each functional
view. Then both steps were run from an empty ``build/handoff`` with the
scripts of 4e48ec6, in 10.9 min for the two, and gave the same budgets and
differences. The check alone, run again with the scripts of 08f2b53 and
``CHECK_ARGS=--jobs 4``, took 2.7 min and gave the same figures::

   make handoff HANDOFF_RESULTS=<trial>/results/asap7/lympstone_wmr/base \
     HANDOFF_PARASITICS=build/trial_parasitics
   make handoff-check HANDOFF_RESULTS=<trial>/results/asap7/lympstone_wmr/base \
     HANDOFF_PARASITICS=build/trial_parasitics

.. code-block:: text

   timing_views: 4732 check values derated, 5 arcs of asynchronous inputs removed, 4 budgets written, 3090 delay tables set to the measured arrivals, derates late 1.05 early 0.95
   func_200g   SS     derated   asynchronous setup     4    735.0    734.8         -0.2   -0.2   -0.1    0  ring_rst_n rate_sel
   func_200g   SS     underated asynchronous setup     4    746.2    734.9        -11.3   -6.6   -2.1    0  core_rst_n ring_rst_n
   HANDOFF CHECK PASS (0 failures)

Budgets and the chip's slack less the block's flat slack, in ps, a positive
difference being optimistic. ``func_100g`` gives the same figures as
``func_200g``, since the bound ignores clock latency and the selected rate
clock therefore has no part in it.

============  ======  ========  ========  ======  ==========  ==========
Port          Corner  Internal  Budget    Flat    Derated     Plain
                                          slack   difference  difference
============  ======  ========  ========  ======  ==========  ==========
core_rst_n    SS         263.3     736.7   735.0        -0.2       -11.3
fabric_rst_n  SS         227.5     772.5   770.7        -0.1        -9.8
rate_sel      SS          91.7     908.3   906.9        -0.1        -3.3
ring_rst_n    SS          66.5     933.5   931.9        -0.2        -2.1
core_rst_n    FF         124.0     876.0   875.1         0.0        -5.3
fabric_rst_n  FF         107.0     893.0   892.1        -0.1        -4.6
rate_sel      FF          47.2     952.8   952.1        -0.1        -1.7
ring_rst_n    FF          33.7     966.3   965.5         0.0        -1.0
============  ======  ========  ========  ======  ==========  ==========

With derates every pin reads up to 0.2 ps pessimistic, the rounding of the
table. The internal delay of ``core_rst_n`` is large for its length because
of two hold buffers. In an OpenROAD session on the same database, SPEF and
SDC (``report_checks -from [get_ports core_rst_n]``, ``func_200g`` at SS)
its path reads::

     1.89    1.89 v core_rst_n (in)
    25.32   27.21 v input234/Y (BUFx2_ASAP7_75t_L)
   107.40  134.60 v hold12595/Y (HB4xp67_ASAP7_75t_R)
    20.10  154.70 ^ _114196_/Y (INVx1_ASAP7_75t_R)
    80.43  235.13 ^ hold12596/Y (HB4xp67_ASAP7_75t_R)
     0.04  235.17 ^ u_core_reset.u_sync.stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -29.87  970.13   library setup time
           734.96   slack (MET)

The functional SDCs cut hold on this pin, and ``scan_shift`` times it on the
scan clock with a minimum input delay of 0. Without derates the chip's bound reads pessimistic by the derates'
effect on the block's path, which the table keeps. In ``scan_shift`` the
four pins are clocked by the scan clock and are judged with the other
inputs (``core_rst_n`` and ``fabric_rst_n`` also as through paths), and
they agree to 0.1 ps with derates.

Bad budget tables
~~~~~~~~~~~~~~~~~

``tests/cases/handoff_async_bound_only.txt`` hands the block's own bound to
the chip as the budget, with no internal delay, which is what the earlier
notes left an integrator to do. ``--async-table`` puts a table in place of
the hand-off's own for every mode and corner. The check (scripts of 4e48ec6)
fails every bounded row::

   make handoff-check HANDOFF_RESULTS=<trial>/results/asap7/lympstone_wmr/base \
     HANDOFF_PARASITICS=build/trial_parasitics \
     CHECK_ARGS="--jobs 4 --async-table tests/cases/handoff_async_bound_only.txt"

.. code-block:: text

   FAIL func_200g SS derated asynchronous setup: 4 ports outside the band, worst core_rst_n at +263.1 ps
   FAIL func_200g FF derated asynchronous setup: 4 ports outside the band, worst core_rst_n at +124.0 ps
   FAIL func_100g SS underated asynchronous setup: 4 ports outside the band, worst core_rst_n at +252.0 ps
   HANDOFF CHECK FAIL (8 failures)

Chip's slack less flat slack with derates, in ps, before and after:

============  ======  ===============  ==============
Port          Corner  Block's bound    Hand-off
                      as the budget    budget
============  ======  ===============  ==============
core_rst_n    SS      +263.1           -0.2
fabric_rst_n  SS      +227.4           -0.1
rate_sel      SS      +91.6            -0.1
ring_rst_n    SS      +66.3            -0.2
core_rst_n    FF      +124.0           0.0
fabric_rst_n  FF      +106.9           -0.1
rate_sel      FF      +47.1            -0.1
ring_rst_n    FF      +33.7            0.0
============  ======  ===============  ==============

``tests/cases/handoff_async_no_ring.txt`` leaves ``ring_rst_n`` out, and
each functional mode and corner fails before it is timed (scripts of
08f2b53, which name every missing pin in one line)::

   FAIL func_200g SS: .../tests/cases/handoff_async_no_ring.txt has no budget for ring_rst_n
   HANDOFF CHECK FAIL (4 failures)

The views as written before this change were not timed with the chip's
bound, because their setup arcs and a ``-to`` bound on the same pin would
mix. The budgets were checked on the trial's base variant only, with the
SDC's driver on every pin, and the table and the check use the same flat
slack, so their agreement shows that the chip's bound reproduces the block's,
not that the 1000 ps bound suits the synchronisers. A table without one pin
fails its whole mode and corner, so the other three pins are not reported
there.

Not checked
~~~~~~~~~~~

The views were checked on the trial's base variant, not on an ECO variant
or a database that passed sign-off. The check and the views use the same
flat timing of the block, so their agreement shows that the views reproduce
it, not that it is right, which is sign-off's part. The wrapper drives every
pin with the SDC's ``BUFx4_ASAP7_75t_R`` and loads every output with 10 fF,
so other drivers and loads were not timed. In these runs the asynchronous
inputs were left out of the comparison, and their check arcs were kept as
written. They are judged since, as recorded in Asynchronous inputs above. The
clock-tree arcs of the views were not compared. The abstract was not read by a chip router, the GDS was compared
on its top cell only, and the TT parasitics are still not handed off.

Release 1.0 views
-----------------

The views of release 1.0 had late arcs only and a check that left output
hold, through hold and every row with derates unjudged. Their record
follows as it was written.

Database of record
~~~~~~~~~~~~~~~~~~

``make handoff`` and ``make handoff-check`` ran on the routed database of
record (the ``make signoff`` from a clean checkout that gave SIGNOFF PASS,
*Closure of the sign-off misses*, die 262.224 x 163.89 um) with that
sign-off run's parasitics, with the scripts of this record's commit::

   make handoff HANDOFF_RESULTS=<clone>/build/flow/results/asap7/lympstone_wmr/eco \
     HANDOFF_PARASITICS=<clone>/build/signoff/full/parasitics
   make handoff-check HANDOFF_RESULTS=<clone>/build/flow/results/asap7/lympstone_wmr/eco \
     HANDOFF_PARASITICS=<clone>/build/signoff/full/parasitics

Each step took 3.4 min. Every view was written, every SDC read back without
a warning, and the check passed::

   pin_order: 2808 signal pins, 48 supply straps
   [INFO FLW-0961] 16 scan inputs drive a chain
   [INFO FLW-0965] 0 loaded drivers without parasitics
   LEF .../build/handoff/lympstone_wmr.lef: 2810 pins, 2856 rectangles
   DEF .../build/flow/results/asap7/lympstone_wmr/eco/6_final.def: 2810 pins, 2856 rectangles
   HANDOFF CHECK PASS (0 failures)

Model slack less flat slack per port, without derates, in ps (``func_100g``
within 0.2 ps of these):

=========  ======  =============  =====  ======  =====  ======
Mode       Corner  Paths          Ports  Lowest  Mean   Highest
=========  ======  =============  =====  ======  =====  ======
func_200g  SS      input setup    1,183  -8.3    +1.8   +8.5
func_200g  SS      input hold     1,183  -5.3    -0.8   +9.8
func_200g  SS      output setup   1,545  -24.9   -23.1  -17.9
func_200g  FF      input setup    1,183  -6.9    +0.5   +1.9
func_200g  FF      input hold     1,183  -1.4    0.0    +7.3
func_200g  FF      output setup   1,545  -12.4   -11.0  -9.4
=========  ======  =============  =====  ======  =====  ======

Output hold, not judged, reads up to 304 ps optimistic at SS, and with the
SDC's derates input setup and hold read up to 41 ps optimistic, for the
reasons given below. The rest of this record is the first run of the views,
on the database of the earlier run of record, with the method and its
limits.


First run
~~~~~~~~~

``make handoff`` and ``make handoff-check`` were first run on the routed
database of the earlier run of record, the ECO variant of the frozen RTL
(``build/flow2/results/asap7/lympstone_wmr/eco3/6_final.odb`` in the lead
work area, die 259.632 x 163.89 um), with the parasitics of the sign-off run
of record (``build/signoff/full/parasitics/SS.spef`` and ``FF.spef``)::

   make handoff HANDOFF_RESULTS=.../eco3 HANDOFF_PARASITICS=.../signoff/full/parasitics
   make handoff-check HANDOFF_RESULTS=.../eco3

The views were written with the scripts of commit 4be660c and checked with
those of commit 0c4113e. ``make handoff`` runs four sessions of one thread at
a time and took 6 min 40 s, with the machine loaded by other flow runs (load
average about 16). The check took 4 min 23 s.

Views
~~~~~

Every view was written. The netlist without physical cells is the same size
as the flow's ``6_final.v`` (10,540,902 bytes). The physical netlist keeps
117,411 fill, decap and tap instances. All 16 scan inputs drive a chain.
The pin order lists 2,808 signal pins and the 48 M7 supply straps. Each of
the six SDCs read back into a fresh OpenSTA session on the netlist without a
warning.

.. code-block:: text

   [INFO FLW-0961] 16 scan inputs drive a chain
   [INFO FLW-0965] 0 loaded drivers without parasitics
   pin_order: 2808 signal pins, 48 supply straps
   READBACK PASS .../build/handoff/lympstone_wmr_func_200g_SS.sdc
   worst slack max -19.2      (lib_func_200g_SS: the sign-off miss, unchanged)

Two faults of the first version were found on the way and fixed before the
run of record.

The first hand-off SDC was written once a mode with SS and FF loaded
together. The sign-off helper then picks the register nearest the mean
arrival at both corners, which is not the register that sign-off picks with
one corner loaded: in ``func_200g`` the core ports were referred to
``u_ring_node.reg_addr[5]``, where sign-off uses
``u_staging.gen_desc[6].entry[40]`` at SS and
``u_placement.word_fifo.gated.entry[1].word_q[264]`` at FF. The SDC is now
written once a mode and corner, and in all six files every
``-reference_pin`` names the same register as sign-off's own SDC of that
mode and corner.

``scan_shift`` still chose other registers. The kit's clock gates condition
their CLK to GCLK arc on ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held
at 1 OpenSTA passed no edge through them: ``u_matcher.s3_data[21]`` had no
clock arrival at all, the mean scan clock arrival at SS read 245.1 ps
instead of 287.3 ps, and flat timing with that SDC showed a hold miss of
-18.6 ps on ``fabric_rst_n`` that sign-off, at +11.2 ps, does not. The
hand-off sessions now read a run-time copy of the kit's sequential Liberty
without that condition (10 arcs a file), as sign-off does.

Liberty against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each timing view (mode and corner) is instantiated as one cell in a wrapper
netlist and timed with its hand-off SDC. The delays that the SDC refers to a
register inside the block are referred to the clock port instead, by adding
that register's clock arrival in the flat timing. Commands on cells inside
the block are dropped. The flat block is timed on the routed database with
the same SPEF and SDC. Ports held constant, and the four asynchronous inputs
whose bound ignores clock latency, are left out. The difference is the
model's slack less the flat slack, per port, in ps, so a positive figure
means the model is optimistic. It is judged without derates, because
``write_timing_model`` writes its arcs without them, and must lie between -30
and +15 ps. The rows with the derates of the SDC are shown for the
integrator.

.. list-table:: func_200g, model slack less flat slack (ps)
   :header-rows: 1

   * - Corner, derates
     - Paths
     - Ports
     - Lowest
     - Mean
     - Highest
   * - SS, none
     - input setup
     - 1,183
     - -12.2
     - +1.3
     - +11.8
   * - SS, none
     - input hold
     - 1,183
     - -7.6
     - -0.5
     - +13.8
   * - SS, none
     - output setup
     - 1,545
     - -24.7
     - -23.0
     - -18.4
   * - SS, none
     - output hold (not judged)
     - 1,545
     - +32.5
     - +37.1
     - +218.4
   * - FF, none
     - input setup
     - 1,183
     - -8.4
     - +0.2
     - +1.8
   * - FF, none
     - input hold
     - 1,183
     - -1.2
     - +0.3
     - +8.9
   * - FF, none
     - output setup
     - 1,545
     - -12.6
     - -11.0
     - -9.8
   * - FF, none
     - output hold (not judged)
     - 1,545
     - +18.2
     - +20.9
     - +127.5
   * - SS, SDC's 5%
     - input setup
     - 1,183
     - +9.1
     - +23.7
     - +42.3
   * - SS, SDC's 5%
     - input hold
     - 1,183
     - +8.5
     - +19.2
     - +35.9
   * - FF, SDC's 5%
     - input setup
     - 1,183
     - +5.4
     - +13.6
     - +23.4
   * - FF, SDC's 5%
     - input hold
     - 1,183
     - +6.3
     - +13.1
     - +25.3

``func_100g`` gives the same figures to 0.5 ps. In ``scan_shift`` the
inputs lie within -12.1 and +13.7 ps at SS and -8.3 and +8.9 ps at FF, and
the outputs within -24.8 and -7.7 ps and -12.6 and -4.8 ps. There the resets
``core_rst_n`` and ``fabric_rst_n`` also reach ready outputs through gates
(``core_rst_n`` to ``rsp_tready``, behind the reset bypass), and those two
ports read -19.7 to -0.1 ps. The flat ``scan_shift`` output hold at FF is -24.0 ps with
derates, the listed sign-off miss at ``scan_out[11]``.

.. code-block:: text

   func_200g   SS     underated input setup    1183     80.6     80.8        -12.2    1.3   11.8  cmd_dw1[28] cmd_cid[4]
   func_200g   SS     underated output setup   1545    161.1    137.1        -24.7  -23.0  -18.4  pt_out_data[453] mir_tdata[157]
   func_200g   SS     derated   input setup    1183     25.9     65.7          9.1   23.7   42.3  cmd_dw1[28] rdd_qpn[2]
   HANDOFF CHECK PASS (0 failures)

The inputs agree within 14 ps, with means within 1.3 ps. The outputs read
18 to 25 ps pessimistic at SS (10 to 13 at FF) on every port alike: the
model's clock-to-output table adds the output buffer's delay into the SDC's
10 fF from a lumped load, where the flat timing uses the routed net
(``axi_awlen[6]`` in ``scan_shift`` at SS: 531.4 ps in the model, 507.1 ps
flat). Three differences are limits of the timing views that the integration
notes pass on:

- Output hold reads up to 218 ps optimistic, because the model keeps only the
  latest clock-to-output and input-to-output delay. Hold at the chip's
  registers behind the block must be timed flat.
- With the SDC's derates, input setup and hold read up to 42 ps optimistic
  at SS, because the model's check arcs carry no derate.
- The four asynchronous inputs keep their bound in the SDC only.

LEF against DEF
~~~~~~~~~~~~~~~

The abstract has the die size of the DEF and the same 2,810 pins with the
same 2,856 rectangles: signal pins on M4 (west and east) and M5 (north and
south), and VDD and VSS on 24 M7 straps each. Every layer from M1 to M7 is
covered by one obstruction over the whole die. ``write_abstract_lef`` also
writes obstructions on the six threshold implant layers, which a router
ignores.

With one pin moved by 0.24 um in a copy of the abstract, the check fails::

   make handoff-check HANDOFF_RESULTS=.../eco3 CHECK_LEF=/tmp/moved_pin.lef \
     CHECK_ARGS="--modes func_200g --corners SS"

.. code-block:: text

   FAIL pin ack_psn[0]: LEF [('M4', 0, 35568, 200, 35592)] against DEF [('M4', 0, 35328, 200, 35352)]
   HANDOFF CHECK FAIL (1 failures)

Not checked
~~~~~~~~~~~

The GDS is a copy and was not compared with the abstract or streamed again.
The physical netlist was not run through LVS, and the timing netlist was not
simulated. The SPEF copies are the sign-off run's and were only checked to be
newer than the database and to annotate every loaded driver. The abstract's
M7 obstruction covers the supply straps too, which OpenROAD's router accepts
at a chip top. The check does not time the wrapper with the chip's own clock
tree, and the TT parasitics are not handed off.
