Placement after the ack tracker and W path fixes
================================================

The first placement missed the placed-timing target on core_a by 20 ps and
met it on fabric by a hair. Both worst paths were in the RTL. The ack
tracker decided ``ack_ready`` from a 24-bit serial-number compare in the same
cycle (14 cells), and the fabric side chose the W FIFO word and rotated it to
the buffer offset in one cycle (16 cells). The compare now has its own
register stage, and the rotation moved to the core side with its select
registered a cycle ahead, so the fabric side only picks each lane from the
current or the previous word.

The RTL of commit a35628d (``FABRIC_FIFO_DEPTH`` 6) was taken through
``make ci`` and ``make -f flow/flow.mk place`` in a clean clone on 4 to 8
threads. Synthesis gave 70,114 cells (19,449 um2 with the macros), and
placement reached 53% utilisation. Timing was read on ``3_place.odb`` at the slow corner with placement
parasitics, ideal clocks, the derates and uncertainty of the mode SDC, scan
flops and clock gates in, and before timing repair.

=========  ======  ==============  ==============  ===============
Mode       Clock   WNS before      WNS after       TNS after
=========  ======  ==============  ==============  ===============
func_200g  core_a  -72.6 ps        -58.5 ps        -5,569 ps
func_200g  fabric  -48.4 ps        +60.9 ps        0
func_200g  ring    +5,117.7 ps     +5,117.3 ps     0
func_100g  core_b  +614.6 ps       +625.4 ps       0
=========  ======  ==============  ==============  ===============

The worst core_a path now starts at the core reset synchroniser and ends at
``u_matcher.mreg_rdata[11]`` through 21 cells. The reset takes part in the
matcher's lookup decision, which selects the expected-PSN read mux that a
register read of the EPSN window shares with the lookup. It is a register
read path with no throughput at stake, so it is the first candidate for a
register stage. The next endpoints are ``u_matcher.expected_psn[9][13]``
(-48.3 ps), the load enables of the expected-PSN flops. At 5.5% of the
period, core_a is just outside the target of about 5%.

``signoff run --early`` on the globally placed database passed lock,
placement, constrained (26 items), exceptions (3) and sdc (33). The
floorplan check passed 54 items at global placement and 55 after detailed
placement. Hold was not read here.

Depth 5 and the matcher fix
---------------------------

The matcher's EPSN read and expected-PSN loads were then taken off the lookup
decision, and ``FABRIC_FIFO_DEPTH`` was set to 5. Commit 4144fad was run
through ``make ci`` (all steps passed, 23 minutes on 4 threads beside other
runs) and ``make -f flow/flow.mk place`` in a clean clone. Synthesis gave
70,165 cells (19,353 um2 with the macros).

=========  ======  ==============  ==============
Mode       Clock   WNS             TNS
=========  ======  ==============  ==============
func_200g  core_a  -82.9 ps        -5,461 ps
func_200g  fabric  +37.8 ps        0
func_200g  ring    +5,070.3 ps     0
func_100g  core_b  not read        not read
=========  ======  ==============  ==============

The matcher paths are gone from the top of the list, and core_a got worse
where it now ends. The worst path starts at the W FIFO's read pointer as
synchronised into the core side and runs through the full compare
(``word_ready``), ``place_ready`` and the buffered fan-out of ``m_ready`` into
the write enable of an AW FIFO entry, through 15 cells:

.. code-block:: text

   162.1  u_placement.word_fifo.rd_to_wr.q[2]/QN (SDFHx1)
   374.4  OR3x1   full compare
   435.7  AOI211x1  word_ready
   709.8  AO21x2  place_ready
   1079.7 u_placement.burst_fifo.plain.entry[0].word_q[14]/D   slack -82.9

``place_ready`` is combinational from the compare, so the whole core side
waits on a pointer that arrives late in the cycle. A ready from a flop,
computed a cycle ahead, removes the path. At 7.8% of the period, core_a is
outside the target of about 5% on this commit.

A registered ``place_ready`` was then tried in the unit alone: the W FIFO's
ready computed a cycle ahead from the write pointer after this cycle's push
and the synchronised read pointer. It took the unit's worst core path from
-57.5 ps (15 levels) to +139.8 ps (11 levels) after placement, but the extra
core cycle in the pointer round trip leaves depth 5 with no spare entry:

=====  ==========================  ==========================
Depth  Combinational ready         Registered ready
=====  ==========================  ==========================
5      1000 beats per kcycle       833 (bench run 835)
6      1000                        1000
7      1000                        1000
=====  ==========================  ==========================

Full rate at depths 5 to 7 is required, so the change was not taken. The
core_a miss stays open. The next step is to cut the fan-out of ``m_ready``
(a registered-ready skid at the matcher's output, so that ``m_ready`` loads
only that skid) rather than to make the FIFO's ready late.

Chains stitched band by band
----------------------------

With the chain order of the stitch hook mended (see *Floorplan rework for
routability*), commit cd4c472 was run through ``.ci/run`` (every step passed,
22 minutes together with the placement below, on 8 threads) and
``make -f flow/flow.mk place`` in a clean clone. The scan wire had loaded the
flop outputs of the core side, and without it every clock meets before
repair:

=========  ======  ==============  ==============
Mode       Clock   WNS             TNS
=========  ======  ==============  ==============
func_200g  core_a  +0.1 ps         0
func_200g  fabric  +48.8 ps        0
func_200g  ring    +5,074.9 ps     0
=========  ======  ==============  ==============

The worst core_a path is now ``rdd_valid`` to ``u_matcher.rdd_ready``, an
input port at its 40% budget. The worst fabric path runs from the fabric
reset synchroniser into the B FIFO. Synthesis gave 70,165 cells and placement
reached 52% utilisation.
