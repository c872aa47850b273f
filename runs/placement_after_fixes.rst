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
