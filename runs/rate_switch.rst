Rate switch with work outstanding and with delays
=================================================

Release 1.0 simulated the rate switch only on a drained block and without
delays, its final netlist gave a latest mirror latency one cycle shorter
than the RTL in ``test=rate_switch``, and mutant 19 survived in the sign-off
bench. This record gives the cause of the latency difference, the bench
test that catches mutant 19, and the switch simulated on the routed
database with SDF delays at SS and FF.

The routed database is the base variant of a rebuild of release 1.0 in a
separate work area (same RTL, constraints and flow scripts), taken as
``6_final.odb``, ``6_final.spef`` and ``6_final.v``. Its clock tree synthesis
result ``4_cts.odb`` was also used for the gate-level runs below.

Netlist latency
---------------

On the RTL the latest first mirror beat of ``test=rate_switch`` came 11 core
cycles after its response, on the final netlist 10. The two differ at the
first switch. The bench set ``rate_sel`` in the same time step as a rising
edge of ``clk_core_a`` (right after ``wait_core``), and whether the first
stage of the A select synchroniser took the new value at that edge or the
next depended on the order in which the simulator evaluated the bench and
the clock path. In the netlists after clock tree synthesis ``rate_sel`` and
``clk_core_a`` each pass a port buffer, and the first stage took it one edge
later. The enable of gate A fell one ``clk_core_a`` cycle later, the core
domain got one more clock edge before the switch, and the staging write
slot ran in the other phase from then on. A 16-beat response that followed
a one-beat response at cycle 4797 therefore waited one slot less. The lines
below are from copies of the release bench that print the gate outputs and
the core edge count (``edges``), on the RTL and on the final netlist::

    RTL                                       final netlist
    GA rise 4126000 edges=3868                GA rise 4126000 edges=3868
    RATE_SEL 1 4126000                        RATE_SEL 1 4126000
    GA rise 4127000 edges=3869                GA rise 4127000 edges=3869
    EA 0 4127000                              GA rise 4128000 edges=3870
    GB rise 4132000 edges=3870                EA 0 4128000
                                              GB rise 4132000 edges=3871

``rate_sel`` is asynchronous, so either edge is a correct outcome and the
design is not at fault. Both latencies are within the 12 cycles allowed.
The bench now moves ``rate_sel`` 0.1 ns after the edge, as it drives every
other input. The RTL figures below are from the sign-off bench, the
netlist figures from ``signoff run ... --only gatesim`` from four starts
each (the final netlist with the strap at the edge from a copy of the
release bench), and every run passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Design
     - Latency, strap at the edge
     - Latency, strap after the edge
     - Gate A edges from the one where the strap moves
   * - RTL
     - 8 to 11
     - 8 to 10
     - 2
   * - Synthesised netlist
     - 8 to 11
     - 8 to 10
     - not traced
   * - Netlist after clock tree synthesis
     - 8 to 10
     - 8 to 10
     - 3
   * - Final netlist
     - 8 to 10
     - 8 to 10
     - 3

With delays the order is set by the cells and no longer by the simulator.
In the delay-annotated runs below ``rate_sel`` also moves at a
``clk_core_a`` edge at the pin, and at SS and at FF gate A passed three
edges from that one, as in the zero-delay run of the final netlist: the
strap reaches the first stage through its port buffer after that stage's
clock edge. The RTL's two edges came from the order of zero-delay
evaluation alone. The sign-off bench cannot be run with SDF delays (see
below), so the latency itself was not compared with delays.

Mutant 19
---------

Mutant 19 holds the select input of the test mux in front of the B
synchroniser low, so that the synchroniser takes ``clk_core_b`` as well as
``scan_clk`` in test mode. ``test=rate_switch`` now ends by leaving test mode
part way through a switch to 100G: the resets are asserted, ``scan_clk`` is
parked, ``rate_sel`` is set, exactly two ``scan_clk`` edges follow (``en_a``
falls, and the first stage of ``en_b`` has sampled ``en_a`` still high), and
``test_mode`` falls 40 ns later together with the core reset. Gate B must
then pass ``clk_core_b`` edge 3 at the earliest, and the core ports must
come up after edge 5 or 6. With the mutant the B synchroniser has already
run on ``clk_core_b`` in test mode::

    BENCH FAIL 26758000 ps [rate_switch] core ports ready after clk_core_b edge 3: the core clock ran before en_b had passed its synchroniser

``signoff run signoff/lympstone_wmr.toml --only
lock,design,bench,coverage,mutants,gatesim -j 3`` on commit dc7a249 caught
all 50 mutants (49 failed and one hung), mutant 19 in ``test=rate_switch``.
The same run passed every bench run on the RTL and, from four starts each,
on the synthesised netlist and the netlist after clock tree synthesis, with
the core ports up at edge 5 in every run. A further ``--only gatesim`` run
on the final netlist passed 24 of 24.

The run also switches twice with work outstanding (200G to 100G and back).
Before each switch ``mir_tready`` and ``cpl_tready`` are held low for 64
cycles while responses still arrive, the inputs then stop between packets,
and the pause lasts 32 cycles. On the RTL the first switch left 15
responses of accepted reads to come, 5 mirror packets held, 5 ACKs held and
a CQE waiting, and the second 28, 6, 5 and one. Traffic resumes 16
``clk_core_b`` cycles after ``rate_sel`` changes, and every mirror and AXI
beat after the resume matched the expected stream.

Switch with delays
------------------

``make rate-switch-sdf`` writes, in one OpenROAD session a corner
(``scripts/switch_sdf.tcl``), the SDF of the routed database with its
parasitics and the corner's Liberty files, the timing netlist without
physical cells, and the clock pins to watch with their required minimum
pulse widths from ``report_check_types -min_pulse_width``. It then runs
``tests/rate_switch_sdf.py`` for SS and FF, which simulates
``tests/cases/rate_switch_sdf_tb.sv`` on that netlist in Icarus with the
kit's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``,
annotated by ``$sdf_annotate``. The runs recorded here were::

    make -f flow/flow.mk switch-sdf FLOW_CORES=1 \
      SWITCH_ODB=<rebuild>/6_final.odb SWITCH_SPEF=<rebuild>/6_final.spef
    python3 tests/rate_switch_sdf.py --corner SS
    python3 tests/rate_switch_sdf.py --corner FF

Icarus takes 20 to 30 minutes to annotate a corner's SDF, and then about
5 minutes for the 4.5 us of simulation.

The testbench programs one queue pair over the ring and sends 48 commands of
one read each (33 to 2,932 bytes, PMTU 512, every third command at a byte
offset of up to 31).
Ports are sampled 50 ps before the clock edge at the pin and driven 400 ps
after it. Before each switch ``mir_tready`` and ``cpl_tready`` go low for 64
core cycles while responses still arrive, the inputs then stop between
packets and ACKs are held, and after 32 more cycles ``rate_sel`` changes at
a rising edge of the old clock at its pin. Traffic resumes 16
``clk_core_b`` cycles later. Every
mirror beat is checked in order against its PSN, address and data, and every
AXI write byte against the data for its address, with a map that fails a
second write to any byte. A pulse meter sits on the OR3 output of the core
clock mux and on 53 register clock pins: every 256th core register by name
(51 of 12,951) and the two B select flops. Widths are in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 16 20 20

   * - Corner
     - Window
     - Mux output high
     - Mux output low
     - Narrowest high at a register pin
     - Narrowest low at a register pin
   * - SS
     - 200G, before
     - 553
     - 513
     - 573
     - 463
   * - SS
     - 200G to 100G
     - 553
     - 513
     - 573
     - 463
   * - SS
     - 100G, between
     - 1087
     - 1047
     - 1067
     - 997
   * - SS
     - 100G to 200G
     - 553
     - 513
     - 573
     - 463
   * - FF
     - 200G, before
     - 553
     - 513
     - 553
     - 493
   * - FF
     - 200G to 100G
     - 553
     - 513
     - 553
     - 493
   * - FF
     - 100G, between
     - 1087
     - 1047
     - 1067
     - 1027
   * - FF
     - 100G to 200G
     - 553
     - 513
     - 553
     - 493

A switch window runs from the change of ``rate_sel`` to 64 core cycles after
the resume. The narrowest pulse in each switch window is a pulse of the
steady rate on either side, so the switch adds no short pulse. The largest
minimum pulse width that Liberty requires of the sampled pins is 48.9 ps
high and 50.9 ps low at SS (``u_ack_tracker.ack_ready`` flop) and 30.6 ps
and 32.4 ps at FF. The bench holds the mux output to the largest of these
and each pin to its own. No meter saw an unknown value. The core clock
stayed low between the last old and the first new edge for 6,260 ps
(200G to 100G) and 2,992 ps (100G to 200G) at SS, 6,218 ps and 3,066 ps at
FF, after three edges of the old clock from the one at which ``rate_sel``
moved.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Outstanding at the switches (reads awaiting responses, mirror packets not yet sent, ACKs held)
     - After the resume
   * - SS
     - 3, 5, 5 and 4, 11, 5, with ``mir_tvalid`` and ``cpl_tvalid`` high at both
     - 162 of 162 mirror packets, 2,196 of 2,196 mirror beats, 69,510 of 69,510 local bytes, no byte written twice, 48 of 48 CQEs
   * - FF
     - 3, 5, 5 and 4, 10, 5, with ``mir_tvalid`` and ``cpl_tvalid`` high at both
     - the same

Lines from the SS run::

    SWITCH 200G to 100G: 3 old-clock edges at the mux output from the edge where rate_sel moved, then 6260 ps to the first new-clock edge
    PULSE 200G to 100G mux_output high 553 low 513 edges 78 unknown 0
    mirror packets 162 of 162, mirror beats 2196 of 2196, local bytes 69510 of 69510, duplicated bytes 0, CQEs 48 of 48
    RATE SWITCH SDF PASS

The check was seen to fail on a copy of the netlist whose rate B gate has its
enable tied high, so that both rate clocks reach the OR3
(``python3 tests/rate_switch_sdf.py --corner SS --broken``). The first AXI
write already carried wrong data and the mirror stream stopped after two
packets. The run was stopped at 20 us of simulated time, before its first
pulse report, and the script exited with status 1::

    SWITCH FAIL 882450 ps write data at 00100000: 66, expected 4f
    20000000 ps: mirror packets 2 of 162

On the database of record
~~~~~~~~~~~~~~~~~~~~~~~~~

The same run was repeated on the release 1.1 database of record (the ECO
variant of *Release 1.1 run of record*), with SDF written from the sign-off
run's SS and FF parasitics, one corner a session
(``make -f flow/flow.mk switch-sdf SWITCH_CORNERS=SS SWITCH_SPEF=...`` and
``python3 tests/rate_switch_sdf.py --corner SS``, the same for FF). Both
corners ended ``RATE SWITCH SDF PASS``: 162 of 162 mirror packets, 2,196 of
2,196 mirror beats, 69,510 of 69,510 local bytes, no byte written twice, and
48 of 48 CQEs. Each switch paused with 3 or 4 reads awaiting responses, 5 to
11 mirror packets not yet sent, 5 ACKs held and both ``mir_tvalid`` and
``cpl_tvalid`` high.

Narrowest pulses in ps (high / low) against the largest required width of
the sampled cells:

======  ==============  ==============  ==============  ==============  ===========
Corner  Mux output      Mux output      Clock pins      Clock pins      Required
        200G to 100G    100G to 200G    200G to 100G    100G to 200G
======  ==============  ==============  ==============  ==============  ===========
SS      553 / 513       553 / 513       573 / 473       573 / 473       48.9 / 50.9
FF      553 / 513       553 / 513       563 / 483       563 / 483       25.6 / 26.5
======  ==============  ==============  ==============  ==============  ===========

In each switch window the narrowest pulse equals the steady-rate one. The
core clock stayed low for 6,250 ps and 3,002 ps between the last old and the
first new edge at SS (200G to 100G and back), and 6,222 ps and 3,062 ps at
FF. The SDF dropped 210,542 wire delays, the largest 89.4 ps and 8.5 ps at a
register clock pin.

Limits of this simulation
-------------------------

- Icarus reads no conditional arc, no bus pin bit and no timing check from
  the SDF, and had not finished annotating its 210,382 wire delays after
  20 minutes, since it looks up both pins of each by name in the flat
  netlist. The script therefore keeps the unconditional arcs (for XOR and XNOR
  inputs, which have none, the first conditional one), gives the macros
  their Liberty read delay of 218 ps in their own models
  (``tests/cases/rate_switch_sdf_macros.v``), and leaves out the wire
  delays: up to 105.7 ps on data nets at SS (113.5 ps at FF) and up to
  7.7 ps (7.9 ps) at a register clock pin. Setup and hold are not checked in
  the simulation.
- The kit's models are RVT only and in ``1ns/10ps``, so SLVT and LVT cells
  use the RVT model with their own delays, and every delay and every width
  above is rounded to 10 ps.
- Each corner uses the late delay of its one-corner session.
- 53 register clock pins were watched, not all 12,951, and the switch was
  made at one phase of the two rate clocks. Scan shift and the change of
  ``test_mode`` were not simulated with delays.
- The database is a rebuild of release 1.0's base variant, not the ECO
  variant of the run of record.
