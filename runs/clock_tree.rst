Clock trees built by the flow
=============================

The flow's tree builder missed both clock limits on every placement it was
given. The trees are now built by ``flow/clock_tree.tcl``, called from the
clock tree stage ``flow/cts.tcl``, and meet insertion delay and skew in both
rate modes with placement estimates.

Cause
-----

The builder treats each clock gate as the root of a tree of its own. It puts
the gates of a clock on a tree of their own (an H-tree to 43 sinks spread
over the die, 180 to 320 ps to the gate clock pins), builds a second H-tree
for the free registers, and then delays the free registers with buffers at
their root to match the slowest gated branch. Below each gate sat another
two or three levels for its 70 to 400 registers. On the first placement the
latest gated register was at 431 ps before any delay buffer was added.
Splitting the gates into clones of 20 registers did not help: the builder
then built a tree of two levels below each clone, and the core clock came to
463 ps.

Fix
---

``flow/clock_prepare.tcl`` splits each clock gate of the RTL into clones of
the same function, one for each group of at most 20 registers within 25 um,
and makes them ICGx5, whose delay at that load matches a BUFx8. About 880
clones are added to the 81 gates. ``flow/clock_tree.tcl`` then gives each
clock a tree below its mux cell:

- free registers are grouped 20 to a BUFx8 leaf buffer by recursive
  bisection on location, with a span of at most 25 um;
- each SRAM clock pin (25 fF) gets a BUFx12 leaf of its own;
- leaves and gate clones are grouped level by level, bottom up, at most
  ``fanout`` items within ``span`` um under a buffer placed in the middle of
  their bounding box. The span doubles at each level, and above 100 um the
  driver is a BUFx24, else a BUFx16f.

Every register therefore sees the same number of stages, and no delay
buffer is needed. The core tree uses a fanout of 8 and a first span of
25 um, the fabric tree 6 and 40 um, because the fabric registers lie in a
few separate fields.

Results
-------

All figures are from ``scripts/clock_report.tcl`` on the placement of record
(``3_place.odb``, RTL of commit 95a7c14, placed slack identical to that of
cd4c472), with wires estimated on M5, at SS with the 5% late derate, before
repair unless noted. Insertion is the latest register or SRAM clock pin
arrival from the clock port, the mux included; skew is the spread of those
arrivals. The two synchroniser flops inside the core clock mux are clocked
at the rate clock pin, ahead of the tree (30 ps), and are listed apart.

====================================================  =======  =======  =======  =======
Tree                                                  core     core     fabric   fabric
                                                      insert   skew     insert   skew
====================================================  =======  =======  =======  =======
flow builder, after repair (first placement)          433.6    98.3     400.8    90.9
flow builder with split gates (first placement)       463.2    107.9    383.6    67.1
own tree, top down by quarters, centroid placement    367.0    102.8    336.6    69.6
as above, groups at most 25 um wide                   362.0    65.7     309.7    56.2
as above, buffers in the middle of the bounding box   358.2    63.8     319.6    50.2
bottom up, fanout 8, first span 40 um                 370.2    108.4    305.4    50.3
bottom up, fanout 6, first span 40 um                 344.5    57.7     327.6    48.6
bottom up, fanout 8, first span 25 um                 323.4    51.8     336.7    70.4
adopted: core 8 and 25 um, fabric 6 and 40 um         323.4    51.8     327.6    48.6
adopted, after repair, ``func_200g``                  323.4    51.6     327.6    48.5
adopted, after repair, ``func_100g`` (core_b)         323.7    51.6     327.6    48.5
====================================================  =======  =======  =======  =======

The ring tree (144 registers) has 215.8 ps and 29.8 ps. The SRAM clock pins
arrive at 293 to 318 ps, inside the register spread. The trees add 1,118
buffers. SLVT cells are 5,486 of 78,737 (7.0%) after repair.

The stage first buffers ``scan_en``, which placement had left as one net of
17,701 pins because the mode SDC holds it at 0 (794 buffers in 3 nets). Repair
after the tree (``make -f flow/flow.mk cts FLOW_CORES=8``) then met setup with
6 buffers and 94 resized cells, and hold with 2,214 buffers, mostly HB delay
cells on the short scan links and at the SRAM data inputs. The same repair
on the flow builder's tree had stopped at its buffer limit after 16,138
buffers, because skew of about 100 ps added to every short path's hold need.
Slack after repair, placement estimates (``make -f flow/flow.mk stage-report
STAGE=4_cts``)::

    group         setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    core_a              0.2          0.0        0        4.0          0.0        0
    core_b           1960.6          0.0        0       15.8          0.0        0
    fabric              0.4          0.0        0        9.1          0.0        0
    ring             4985.1          0.0        0       10.0          0.0        0

Not checked here
----------------

These are placement estimates. The routed figures, from extracted
parasitics, are in the sign-off record. The split gates change the netlist
against synthesis, and whether the sign-off equivalence check accepts them
is known only from the full run. ``clock_tree.png`` draws each tree net as
lines from its driver to its loads (core blue, fabric orange, ring green).
