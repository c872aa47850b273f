First synthesis and placement
=============================

The first synthesis of the full RTL (``FABRIC_FIFO_DEPTH`` 6) was run with
``make synth`` and taken through global and detailed placement with
``make ci-flow`` and ``make place``, on 8 threads. Timing was read on
``3_place.odb`` at the slow corner with placement parasitics, ideal clocks,
the OCV derates and uncertainty of the mode SDCs, scan flops and clock gates
in, and before any timing repair.

Synthesis
---------

======================================  =================
Figure                                  Value
======================================  =================
standard cells (macros aside)           70,804
of which buffers and ties               5,653
flops                                   16,799
clock gates                             89
cell area                               9,658 um2
SLVT share                              10.7%
======================================  =================

With the 9,983 um2 of the eight macros, the core of 255.312 um by 159.57 um
(1.6 to 1) is filled to 48.2%. That outline was set from a synthesis with a
stand-in ring node (9,579 um2) and was kept, since the ring node moved the
figure by 0.2 points.

Placement
---------

Every flop was swapped to SDFH at the floorplan and stitched into 16 chains
after global placement (ten core, three fabric, one ring and one for each
clock mux select synchroniser). The floorplan check passed all 55 items on
the placed database.

======================================  =================
Figure                                  Value
======================================  =================
cells (taps aside)                      74,273
cell area                               11,487 um2
utilisation, cells and macros           52.7%
SLVT share                              6.7%
======================================  =================

Timing at SS, before repair
---------------------------

=========  ======  ==========  =========  ===================
Mode       Clock   WNS (ps)    TNS (ps)   Failing endpoints
=========  ======  ==========  =========  ===================
func_200g  core_a  -72.6       -8,771     648
func_200g  fabric  -48.4       -1,001     87
func_200g  ring    +5,117.7    0          0
func_100g  core_b  +614.6      0          0
func_100g  fabric  -48.4       -1,001     87
=========  ======  ==========  =========  ===================

The worst core_a path runs in the ack tracker from
``u_ack_tracker.held_psn[8]`` to ``u_ack_tracker.ack_ready``, through 14
cells: the serial-number compare of the held ACK PSN against the pending
entry decides ``ack_ready`` in the same cycle. The next paths end in
``u_ack_tracker.head_entry``. The worst fabric path runs from
``u_placement.word_fifo.rd_slot_q[1]`` to
``u_placement.axi_master.axi_wdata[41]``, through 16 cells: the word FIFO's
read select fans out to the word mux, and the byte rotation follows in the
same cycle.

Unchecked
---------

``check_power_grid`` passed on VDD and VSS after detailed placement. Hold
was not read. ``signoff run --early`` on the placed database passed lock,
placement, constrained and exceptions, and failed sdc, because no
``[[timing.port]]`` entry in the configuration gives port limits for the
scan_shift mode.
