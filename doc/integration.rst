Integration notes
=================

``lympstone_wmr`` is a flat hard block in ASAP7, with one instance for each
200G front-end port of the controller chip. It has five clock pins, three
resets, a rate strap and 16 scan chains, and it carries the flash back end's
bus from its north edge to its south edge. Its ports and transfer rules are
given in *Lympstone-WMR interface*, and its plan, clocking and floorplan in
*Lympstone-WMR specification*.

Every figure below stands in one table and names its run. The *run of
record* is the ``make signoff`` from a clean checkout described in
*Closure of the sign-off misses*, which gave SIGNOFF PASS, with its own
checks. *Exit criteria on the routed database of record* gives the pulse
widths and the rate switch-over on that same database.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - Die
     - 262.224 x 163.89 um
     - Run of record
   * - Core
     - 255.312 x 159.57 um
     - Run of record
   * - Standard cells placed
     - 83,328
     - Run of record
   * - SRAM macros
     - 8
     - Run of record

Hand-off views
--------------

``make handoff`` writes every view below into ``build/handoff/`` from the
routed database in ``HANDOFF_RESULTS`` (by default the ECO variant's results,
which ``make signoff`` writes) and the sign-off run's parasitics of it in
``HANDOFF_PARASITICS``. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``lympstone_wmr.gds``
     - The final GDS as signed off, macros included.
   * - ``lympstone_wmr.lef``
     - Abstract: the die outline, signal pins on their edges (M4 east and
       west, M5 north and south), the supply pins on the M7 straps, and an
       obstruction on M1 to M7 over the whole die except a clearance of
       0.072 um around each pin shape on its own layer.
   * - ``lympstone_wmr_MODE_CORNER.lib``
     - Late timing view of each mode (``func_200g``, ``func_100g``,
       ``scan_shift``) at SS and FF: the latest clock-to-output and
       input-to-output arcs. Read with ``read_liberty -max``.
   * - ``lympstone_wmr_MODE_CORNER_early.lib``
     - Early timing view of the same mode and corner: the same cell and
       checks with the earliest arcs. Read with ``read_liberty -min`` beside
       the late view.
   * - ``lympstone_wmr_MODE_CORNER_async.txt``
     - Budget of each asynchronous input for the chip's own bound, in the
       functional modes (see Asynchronous inputs below). The ``scan_shift``
       files list none.
   * - ``lympstone_wmr.v``
     - Final netlist, scan-stitched, without fill, decap and tap cells.
   * - ``lympstone_wmr_physical.v``
     - The same with fill, decap and tap cells and the supply connections.
   * - ``lympstone_wmr_SS.spef``, ``lympstone_wmr_FF.spef``
     - Parasitics of the final layout from the sign-off run, one per corner.
   * - ``lympstone_wmr_MODE_CORNER.sdc``
     - Constraints of each mode at SS and FF, with every figure resolved, for
       the netlist.
   * - ``lympstone_wmr_pins.txt``
     - Pin order: each pin's name, direction, edge, layer and rectangle,
       generated from the routed database.

The scripts that place the pins and macros by query (``flow/floorplan.py``)
and that write the pin order (``flow/handoff/pin_order.py``) are part of the
repository.

Abstract
~~~~~~~~

Every routing layer that the block uses is obstructed, so the chip router
reaches the block only at its pins. The obstruction is cut back from each
pin shape by the widest spacing of the layer's spacing table (0.072 um on M4,
M5 and M7), which is what a router keeps between a wire and a die-wide
obstruction. No wire fits into that clearance, so it hides nothing of the
block. The M7 supply straps are therefore open to the chip's vias from M8.

Constraints
~~~~~~~~~~~

The mode SDCs in ``constraints/`` set the port delays against the mean clock
arrival at the port registers, which a sign-off helper measures. The hand-off
SDCs are written back out of a session on the routed database, so each port
delay is referred to the clock pin of the register that the helper chose
(``-reference_pin``) and needs no helper. The register nearest the mean is
not the same at SS and FF, and sign-off times one corner at a time, so each
corner has its own file, and each names the registers that sign-off used at
that corner. The files name cells inside the block and therefore apply to the
netlist, not to the Liberty views. Each is read back into a fresh OpenSTA
session on the netlist, and any warning fails the build.

The kit's clock gates condition their clock arc on ``(ENA) + (!ENA * SE)``,
and OpenSTA then passes no edge through a gate whose ``SE`` is held at 1. In
``scan_shift`` every gated register would go untimed. The hand-off sessions
read a run-time copy of the kit's Liberty without that condition, as sign-off
does, and an integrator timing shift with the kit's files must do the same.

Timing views
~~~~~~~~~~~~

Each mode and corner is written in a session of its own, with only that
corner's Liberty and parasitics loaded. ``write_timing_model`` gives one arc
for each clock edge and output, the latest, and check arcs without the SDC's
derates. The late and early views are made from its output
(``flow/handoff/timing_views.py``) with figures measured in the same session
on the flat block. Both views have the same check arcs.

The views are matched to flat timing at the port conditions of the hand-off
SDC: a ``BUFx4_ASAP7_75t_R`` driver at every input, the clock pins included,
and 10 fF on every output. The chip must apply the block's derates to the
block's cell as it does to any other cell:

.. code-block:: tcl

   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

These set no derate on check arcs. The delay arcs are the block's own
derated arrivals divided by these factors, so that the chip's derate gives
them back. The check arcs carry the block's derates themselves, the 10% on
the SRAM arcs included. A chip that times without derates reads the block
pessimistic by the derates' effect on each port.

Three limits of the views remain, and the chip must allow for them.

- Each pin's capacitance is the block's port net lumped. A driver other
  than ``BUFx4_ASAP7_75t_R`` is timed into that lumped capacitance, which
  counts the port net's wire at the driver, where the routed block shields
  part of it.
- A load other than 10 fF follows the output driver's load table, without the
  output wire's shielding.
- The clock-tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``) are
  left as ``write_timing_model`` wrote them, without derates.

``make handoff-check`` compares the views with their sources: the abstract's
pins against the routed DEF, its obstructions against its pins, the GDS's
boundary, pin shapes and labels against the abstract, and both timing views
in a wrapper netlist against flat timing of the routed block, with and
without derates. Each bounded asynchronous pin is timed in the wrapper with
the chip's bound at its table's budget (Asynchronous inputs below), against
the block's flat slack to its own bound. A port fails when its view reads more than 2 ps optimistic
or more than 10 ps pessimistic, beyond the derates' own effect when timed
without them, and a port that is timed on one side only fails.

On the release 1.2 database of record (*Release 1.2 run of record*, Hand-off
and rate switch) every port of every mode and corner read within -0.2 and
0.0 ps of flat timing with derates, the asynchronous pins included. Without
derates the outputs agreed within 0.1 ps and the inputs read up to 39.1 ps
pessimistic at SS and 22.6 ps at FF. On the release 1.1 database of record
(*Hand-off views*, Run on the database of record) every port of every mode and corner read within -0.2 and
0.0 ps of flat timing with derates, the asynchronous pins included. Without
derates the outputs agreed within 0.05 ps and the inputs read up to 41.6 ps
pessimistic at SS and 24.6 ps at FF. On the trial database of release 1.0
(*Hand-off views*, Runs on the trial database), the late view alone read
output hold up to 313.6 ps optimistic and, with derates, input setup up to
41.5 ps optimistic, and the block's own 1000 ps handed to the chip unchanged
read up to 263.1 ps optimistic at SS on an asynchronous pin.

Asynchronous inputs
~~~~~~~~~~~~~~~~~~~

``rate_sel`` and the three resets each land on a two-stage synchroniser. In
``func_200g`` and ``func_100g`` the block bounds the path from each of these
pins to its first stage with ``set_max_delay -ignore_clock_latency 1000`` and
cuts its hold. The bound counts from the pin without the latency of either
clock, so no setup or hold arc against a clock pin can express it. The
timing views of these modes therefore have no arc on the four pins, and
``make handoff`` writes their budgets to a table for each mode and corner.
A chip integrator expects a synchronised input to carry no check against a
clock that it never meets, and a path-delay budget at the pin is checked by
the chip's own timer with its own derates, drivers and wires.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Meaning
   * - ``port``
     - Pin of the block.
   * - ``bound_ps``
     - The block's bound from the mode SDC.
   * - ``internal_ps``
     - Delay from the pin to the first synchroniser stage, setup of that
       flop included, on the flat block with the sign-off parasitics and the
       block's late derate (1.05). The delay of the SDC's
       ``BUFx4_ASAP7_75t_R`` into the pin's capacitance is taken out,
       because the chip counts its own driver. Rounded up to 0.1 ps.
   * - ``budget_ps``
     - ``bound_ps`` less ``internal_ps``, rounded down to 0.1 ps.

For each instance and each of the four pins, the chip must apply the budget
of the mode and corner being timed, with the instance's own name:

.. code-block:: tcl

   set_max_delay -ignore_clock_latency BUDGET -to [get_pins u_wmr0/rate_sel]
   set_false_path -hold -to [get_pins u_wmr0/rate_sel]

With ``-ignore_clock_latency`` a path from a chip register counts from that
register's clock pin, clock-to-output included, and a path from a chip input
counts from its input delay. The budget then covers the chip's whole path to
the block's pin, driver and wire included, and the block's own part makes up
the rest of its bound. The internal delay already carries the block's derate,
so nothing of the block is derated twice. In ``scan_shift`` the four pins
are ordinary inputs on the scan clock, timed by the views' arcs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Pin
     - Frequency
     - Source and use
   * - ``clk_core_a``
     - 937.5 MHz
     - Port PLL. Core domain in 200G mode.
   * - ``clk_core_b``
     - 468.75 MHz
     - Second PLL output. Core domain in 100G mode.
   * - ``clk_fabric``
     - 1.0 GHz
     - Asynchronous to the others. AXI master, fabric side of the FIFOs,
       pass-through.
   * - ``clk_ring``
     - 100 MHz
     - Asynchronous to the others. Register ring node.
   * - ``scan_clk``
     - 100 MHz
     - Scan test only. It has no effect while ``test_mode`` is 0.

Both rate clocks must run in both functional modes, because the glitch-free
mux synchronises its enables in each of them. The core ports are timed on the
rate clock that ``rate_sel`` selects, so the logic on the far side of the core
ports must be clocked by the same rate clock.

Each clock pin is the root of the block's own tree. The insertion delay is the
latest arrival at a register or SRAM clock pin and the skew is the spread of
arrivals, both measured from the routed parasitics with the late derate of
the mode SDC (``scripts/clock_report.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 14 12 14 12 10

   * - Clock
     - Mode
     - Registers and SRAMs
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
     - Run
   * - ``core_a``
     - ``func_200g``
     - 13,177
     - 344.0
     - 56.8
     - 244.2
     - 45.4
     - Release 1.2 run of record, own checks
   * - ``core_b``
     - ``func_100g``
     - 13,177
     - 344.6
     - 56.8
     - 244.5
     - 45.4
     - as above
   * - ``fabric``
     - both
     - 3,661
     - 330.3
     - 45.2
     - 226.2
     - 39.5
     - as above
   * - ``ring``
     - both
     - 144
     - 161.5
     - 16.5
     - 104.4
     - 11.9
     - as above
   * - ``scan``
     - ``scan_shift``
     - 16,982
     - 347.7
     - 58.2
     - 245.9
     - 48.9
     - as above

The scan clock is judged over every register and SRAM clock pin of the
three trees that it reaches in ``scan_shift``. The four synchroniser flops
of the core clock mux are listed apart in the report, as they are for the
rate clocks. The core clock's pins include the 176 spare flops, whose clock
pins hang on its leaves.

Every port budget is counted from the mean arrival of the clock at the
block's registers (``at_mean_arrival`` in the mode SDCs). The sign-off run
reports that mean at each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 16 16 18

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - ``core_a``
     - ``func_200g``
     - 298.5
     - 238.8
     - 207.9
     - Release 1.2 run of record
   * - ``core_b``
     - ``func_100g``
     - 299.2
     - 239.4
     - 208.4
     - as above
   * - ``fabric``
     - both
     - 292.2
     - 228.8
     - 196.7
     - as above
   * - ``ring``
     - both
     - 146.1
     - 112.1
     - 94.1
     - as above
   * - ``scan``
     - ``scan_shift``
     - 302.4
     - 240.6
     - 208.7
     - as above

The chip's clock tree must treat each clock pin of the block as a sink whose
registers lie one mean arrival below it. For every clock it must balance the
arrival at the block's pin plus that mean against the arrival at the
registers of the neighbours that exchange data with the block on that clock.
Any difference comes out of the port budgets at both ends. The skew inside
the block is its own and is within the specification's 80 ps. The two rate
clocks must reach the block's pins with the same latency relative to the
core-side neighbours, because the neighbours follow the rate that the block
selects and the block's own insertion delays for the two are nearly equal.

Resets
------

Each reset is active low, asynchronous at the pin and synchronised inside.
Flops have synchronous resets only, so the domain's clock must run while its
reset is asserted, for at least four of its cycles. The core clock mux must
have a rate clock selected for the core reset to act.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Clock
     - Minimum assertion
   * - ``core_rst_n``
     - selected rate clock
     - 4 cycles: 4.27 ns in 200G, 8.53 ns in 100G. At power-up, until both
       rate clocks have run 4 cycles, then 4 more cycles of the selected one.
   * - ``fabric_rst_n``
     - ``clk_fabric``
     - 4 cycles, 4.0 ns.
   * - ``ring_rst_n``
     - ``clk_ring``
     - 4 cycles, 40 ns.

The mux's select flops have no reset, so at power-up both rate gates can be
open for up to two cycles of each rate clock, which is why ``core_rst_n``
waits for both rate clocks. After that the three resets may be asserted and
released in any order, and each may be asserted alone with the results given
in the Resets section of *Lympstone-WMR specification*. A core-fabric FIFO
stays clear until both of its sides are out of reset. The interconnect behind
``axi_`` and the back-end neighbours of the pass-through must share
``fabric_rst_n``, since a fabric reset voids every burst in flight. In
``test_mode`` the synchronisers are bypassed and the tester drives the resets
directly.

Rate switch
-----------

``rate_sel`` is a strap (0 for 200G on ``clk_core_a``, 1 for 100G on
``clk_core_b``) that changes only with traffic paused. A switch is made in
three steps.

1. Pause. Hold ``rsp_tvalid``, ``rdd_valid``, ``cmd_valid`` and
   ``ack_valid`` low and ``mir_tready`` and ``cpl_tready`` low for at least
   32 core cycles before the change, so that no transfer is in progress and
   no ``oos_`` pulse is pending. Ring accesses may go on.
2. Strap. Change ``rate_sel``. The switch takes at most three cycles of each
   rate clock (under 10 ns), and the core clock stays low meanwhile. The
   core-side neighbours move to the new rate clock.
3. Resume. Traffic may start again 16 cycles of ``clk_core_b`` after the
   change.

The block keeps its state across the switch, including work in progress.
The testbench run ``test=rate_switch`` switches from 200G to 100G and back
twice: once drained, resuming 64 cycles of the new core clock after the
change, and once with reads awaiting responses, mirror packets behind a low
``mir_tready``, ACKs held back and a CQE behind a low ``cpl_tready``,
resuming 16 cycles of ``clk_core_b`` after the change. No beat is lost or
duplicated. The drained case on the database of record is in *Exit
criteria on the routed database of record*. The second case was also
simulated on a rebuild of that database with SDF delays at SS and FF, where
the narrowest pulses at the core clock mux output and at the sampled
register clock pins across each switch were those of steady state (*Rate
switch with work outstanding and with delays*).

Port budgets and pass-through
-----------------------------

Each port budget is the specification's share of the period of the clock that
times the port, counted from the mean arrival in the table above. The block
keeps the rest of the period less the setup uncertainty. Core ports use the
period of the selected rate clock, so their budgets in 100G are twice those
in 200G.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Clock
     - Share of period
     - Edge
   * - ``rsp_`` ``rdd_`` ``cmd_`` ``ack_`` ``oos_``
     - core
     - 40%
     - west
   * - ``mir_``
     - core
     - 45%
     - east
   * - ``cpl_``
     - core
     - 50%
     - east
   * - ``axi_``
     - fabric
     - 40%
     - south
   * - ``pt_in_``
     - fabric
     - 50%
     - north
   * - ``pt_out_``
     - fabric
     - 50%
     - south
   * - ``ring_``
     - ring
     - 40%
     - north (west end)

Every input is taken as driven by a BUFx4 port buffer and every output as
loaded with 10 fF. A neighbour with a weaker driver or a longer wire must give
back the difference from its own budget. Hold is timed with a minimum port
delay of 0 at every port.

The pass-through bus (512 data bits and 80 control bits, valid and ready
among them) passes exactly two register stages of ``clk_fabric`` in the
block, one in the north band and one in the south band, so a word leaves on
``pt_out_`` two fabric cycles after it was taken on ``pt_in_``. Ready runs
south to north through its own two registers. Each ``pt_out_`` bit lies at
the same x as its ``pt_in_`` bit, and the neighbours above and below must keep
that alignment so that the bus runs straight through. The neighbour owns the
latency.

Scan
----

``test_mode`` is static: 1 for scan test and 0 in functional use. With
``test_mode`` at 1, ``scan_clk`` clocks every flop through the scan input of
the core clock mux and the test muxes of the fabric and ring clocks. With
``scan_en`` at 1 every scan flop shifts and every clock gate below the mux
opens. ``scan_en`` also gates every ``scan_out`` low when it is 0. Shift runs
at 100 MHz, and the scan ports are timed against ``scan_clk`` with 40% of its
period at each end.

The 16,802 scan flops form one list, domain after domain (ring, fabric,
core, then the core clock mux's synchronisers), each domain in the stitch's
location order, and the list is cut into 16 chains of equal length. A chain
may therefore pass from one clock tree to another, and the hold at each such
step is repaired and timed like any other link in ``scan_shift``. The lengths
below were read from the routed database of the release 1.2 run of record by
the scan shift simulation (``tests/scan_shift.py``), which shifted a pattern
through every chain and passed. A chain marked inverted returns the
complement of what was shifted in. Spare flops are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Chains
     - Flops each
     - Inverted
     - Clock trees in chain order (flops)
   * - 0
     - 1,050
     - no
     - ring (144), fabric (906)
   * - 1, 2
     - 1,050
     - no
     - fabric
   * - 3
     - 1,050
     - no
     - fabric (655), core (395)
   * - 4 to 6, 8 to 14
     - 1,050
     - no
     - core, behind the core clock mux
   * - 7
     - 1,051
     - yes
     - core, behind the core clock mux
   * - 15
     - 1,051
     - yes
     - core (1,047), then the A and B select synchronisers of the core
       clock mux (2 each), ending on the B synchroniser's second stage

A load takes as many shift cycles as the longest chain has flops. Chains
enter on ``scan_in[15:0]`` at the north edge and leave on
``scan_out[15:0]`` at the south edge.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 24 pin shapes
each. The chip grid joins them from M8. The block's static IR drop was
analysed with ideal sources on those pins. Drops of the chip grid and of the
block add, so the chip grid may drop only what is left of the specification's
3% per rail.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Rail
     - Block's static drop
     - Left to the chip grid
     - Run
   * - ``VDD``
     - 6.52 mV, 0.93% (estimate)
     - 2.07%
     - Run of record
   * - ``VSS``
     - 6.51 mV, 0.93% (estimate)
     - 2.07%
     - Run of record
   * - Power, ``test=workload``, TT
     - 81.7 mW, 14.7 mW of it in the clock network (estimate)
     -
     - Run of record

SRAM views
----------

The Liberty views of the SRAM macros are typical only. Their timing arcs
carry a 10% derate at every corner (late 1.10, early 0.90), and their power is
taken as 3 mW for each 256x128 and 64x256 macro and 2 mW for each 256x64.
Every figure that rests on them is an estimate: the timing of paths to and
from the SRAMs at SS and FF, the IR drop and the power above, and the timing
arcs through the SRAMs in the block's own Liberty views.

Metal-only changes
------------------

The block holds spare cell groups on a grid, each with every type of the mix
and a tie cell, within 60 um of every point of the rows (*Spare cells* in
the specification). A late change is made in V1 to V6 and M2 to M7 alone, and
leaves the cells, V0 and M1 as they are. It is an ECO script on the routed
database, written as a new flow variant, and it runs the following steps:

1. Find the group nearest the change that has the types it needs, and take
   the lowest-numbered spares of each type that are still tied.
2. Clear dont_touch on those spares and on the group's tie net, disconnect
   the pins that the change uses from the tie net, and connect them to the
   functional nets. Inputs that the change does not use stay tied.
3. A spare flop is already clocked by the core clock from a nearby leaf.
   For another domain, move CLK to the nearest leaf clock net of that
   domain. Connect D, SE and SI as the change needs. The flop stays outside
   the scan chains.
4. Run ``global_route -start_incremental``, destroy the wires of every net
   whose pins changed with ``odb::dbWire_destroy``, then run
   ``global_route -end_incremental`` and ``detailed_route``. No cell is
   placed, moved or resized, and the filler cells stay.
5. Set dont_touch again on the spares that were used, write the database as
   ``6_1_fill.odb`` with its SDC, and run the final report, the GDS and the
   full sign-off on it.

The change is accepted when every cell keeps its master, place and
orientation against the base database, and the GDS differs from the base's
only on V1 to V6 and M2 to M7.

What the chip must guarantee
----------------------------

- The ring master keeps at most one access outstanding on the ring, and it
  reissues an access lost to a ring reset.
- The transport keeps every mirror packet until the peer acknowledges it, and
  replays after a sequence NAK. The block keeps no copy.
- A command's descriptor transfers on ``cmd_`` before the descriptor of its
  first read, and a read's descriptor transfers at least one cycle before the
  first beat of its first response.
- All reads of one command are on one queue pair, and all of them transfer
  on ``rdd_`` before the next command with the same tag transfers on
  ``cmd_``.
- A response of an aborted command, if it is sent at all, is sent before the
  CQE of the next command with the same tag.
- The transport sends no fifth read on a queue pair before the matcher has
  retired the head read. It waits for the ``rdd_`` transfer of the
  descriptor before issuing the read.
- Each response packet has exactly ceil(``rsp_len`` / 32) beats, with its
  sideband stable over the packet.
- EPSN and QP context words are written only while the queue pair is idle, and
  PEER_PSN and MIRROR_BASE only while the mirror path is idle.
- A core reset is applied together with a reset of the transport's mirror
  queue pair and of the host's view of outstanding commands, because commands
  in flight are lost and a mirror packet may end early.
- After a fatal NAK the transport recovers the peer queue pair or resets the
  core, because later commands wait for ACKs that the peer will not send.
- A queue pair that fails with reads outstanding blocks ``rdd_`` for every
  queue pair. The transport stops its reads, writes QP_FLUSH, and writes
  CMD_ABORT for each of its commands whose final mirror packet was not sent,
  so that these commands get an error CQE and release their tags.

A command for a tag whose last command was ended by CMD_ABORT is held until
the writes and mirror packets in the block at the abort have been answered by
the AXI slave and the peer, and ``cmd_`` is blocked for every tag meanwhile.
The transport should therefore give aborted tags to new commands last.

Not checked at sign-off
-----------------------

The block is signed off: the run of record passed every check of the
sign-off command, with nothing pending. The following were not checked.

- Capture in scan test is not timed, since no capture mode is constrained,
  and no test patterns or fault coverage were made. The bench exercises
  capture clocking in ``test_mode`` once, in ``test=rate_switch``.
- The rate switch itself is not timed. Minimum pulse width is checked in each
  rate mode at steady state, and the switch is simulated without delays on
  the netlists.
- The minimum reset widths are derived and simulated, not checked by a
  timer.
- The block's clocks are timed alone. The balance of its pins against the
  neighbours is the chip's.
- ASAP7 has one extraction corner, so SS, TT and FF use the same parasitics.
- DRC ran on a sample of the die's windows, LVS traces metal and vias to the
  cell pins without device extraction, and ASAP7 has no antenna rules.
- A fabric reset shorter than the four-cycle minimum is outside the
  specification and was not simulated. At the minimum width every command
  accepted after the release completes normally, which the bench simulates
  in 100G with the reset started at 15 or 16 fabric-cycle offsets from a
  ``clk_core_b`` edge, without and with traffic (``test=mode_100g``).
