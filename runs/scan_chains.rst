Balanced scan chains
====================

Release 1.1 stitched its 16 chains by clock domain: ten core chains, three
fabric chains, one ring chain and two chains of two for the synchronisers of
the core clock mux. In shift every flop runs on ``scan_clk``, so the split by
domain cost tester time and bought nothing. The stitch now cuts one list of
all scan flops, domain after domain, into 16 chains of equal length (see the
specification, Test).

Runs
----

The trial started from the release 1.1 synthesis. Its ``1_*`` results and
floorplan scripts were copied from the release 1.1 build into a work area of
their own, and this branch ran ``make -f flow/flow.mk FLOW_CORES=4 place`` and
then ``cts`` there. The floorplan check passed 55 of 55 on the placed
database. Timing was then read on the trial's ``4_cts.odb`` in
``scan_shift`` (``constraints/scan_shift.sdc``), one corner a session, with
the Liberty copy of the clock report, placement estimates and the clock nets
on M5. The same reading was made at FF on the release 1.1 ``4_cts.odb``.
``make -f flow/flow.mk stage-report STAGE=4_cts`` gave the trial's slack on
the flow SDC at both corners (``core_a`` +35.2 ps, ``fabric`` +4.3 ps,
``scan`` +1,203.5 ps setup, hold +1.8 ps). No database with the new chains
was routed.

Chains
------

The stitch's own lines at global placement::

    [INFO FLW-0914] chain 0: 1050 flops, 1 domain steps: u_ring_clock_mux.u_mux 144 > u_fabric_clock_mux.u_mux 906
    [INFO FLW-0914] chain 3: 1050 flops, 1 domain steps: u_fabric_clock_mux.u_mux 655 > u_core_clock_mux.u_merge.u_or 395
    [INFO FLW-0914] chain 15: 1051 flops, 2 domain steps: u_core_clock_mux.u_merge.u_or 1047 > u_core_clock_mux.u_sync_clk_a.u_mux 2 > u_core_clock_mux.u_sync_clk_b.u_mux 2
    [INFO FLW-0916] 16802 scan flops in 16 chains, longest 1051, even split 1050.1

The release 1.1 synthesis has 16,802 scan flops, and its own build stitched
chains of up to 1,300 flops. The integration notes give 1,295 for the chain
lengths of an earlier database of record, which had 16,746 scan flops.

==========================  ===============================  ==============================
                            release 1.1 build                trial
==========================  ===============================  ==============================
chains 0 to 2               1,299 each, core                 1,050 each, ring and fabric
chain 3                     1,300, core                      1,050, fabric and core
chains 4 to 9               1,299 or 1,300, core             1,050 each (7: 1,051), core
chains 10, 11               2 each, mux synchronisers        1,050 each, core
chains 12 to 14             1,220 to 1,221, fabric           1,050 each, core
chain 15                    144, ring                        1,051, core and synchronisers
longest chain               1,300                            1,051
even split, 5% limit        1,050.1, 1,102.6                 1,050.1, 1,102.6
shift cycles a pattern      1,300                            1,051 (19% fewer)
domain steps                0                                4
==========================  ===============================  ==============================

Domain steps
------------

Each step was read at FF for hold and at SS for setup, at the clock tree
stage after the flow's hold repair. The clock columns are the scan clock's
arrival at the launching and capturing flop:

======  ===============================  ===============  ===============  =========  ===========
Chain   Step                             Clocks FF (ps)   Clocks SS (ps)   Hold FF    Setup SS
======  ===============================  ===============  ===============  =========  ===========
0       ring to fabric                   196.9 / 218.3    319.4 / 326.2    +91.4 ps   +9,349.5 ps
3       fabric to core                   217.7 / 232.8    328.9 / 339.7    +113.4 ps  +9,345.6 ps
15      core to rate a synchroniser      225.1 / 28.7     326.1 / 47.2     +251.5 ps  +9,202.3 ps
15      rate a to rate b synchroniser    28.7 / 28.5      47.2 / 47.0      +17.2 ps   +9,598.8 ps
======  ===============================  ===============  ===============  =========  ===========

The scan balance brought the three trees within 57.8 ps of one another::

    [INFO FLW-0949] scan clock at the fabric tree: centre 300.4 ps moved to 316.8 ps by 1 BUFx2_ASAP7_75t_SL, now 290.6 to 342.9 ps
    [INFO FLW-0949] scan clock at the ring tree: centre 172.1 ps moved to 315.1 ps by 9 BUFx2_ASAP7_75t_SL, now 309.8 to 320.3 ps
    [INFO FLW-0950] scan clock over the three trees: 290.7 to 348.4 ps, spread 57.8 ps

A step joins the end of one domain's serpentine to the start of the next, so
its link is a long wire, and every step met hold by more than the worst link
inside a domain. No lockup latch was therefore added. The step into the mux
synchronisers has the capturing clock some 200 ps ahead of the launching one,
which only adds to its hold margin.

``scan_shift`` over every path at the clock tree stage:

=============================  ===================  ===================
                               release 1.1 build    trial
=============================  ===================  ===================
worst hold, FF                 +2.4 ps              +1.8 ps
worst setup, SS                not read             +1,156.5 ps
hold cells (``hold*``)         5,047 (515.0 um2)    4,506 (459.9 um2)
of which on chain links        2,423                2,319
RSZ-0032 count in the log      2,295                410
=============================  ===================  ===================

The worst hold of the trial is a link inside the core domain
(``u_staging.gen_desc[5].entry[15]$_DFF_P_/SI``), as in release 1.1
(``u_staging.desc_head[16]$_DFFE_PP_/SI``). The RSZ-0032 line counts far
fewer cells than the database holds, so the hold cells were counted in each
``4_cts.odb`` by name.

Own checks
----------

``tests/scan_shift.py`` on the trial's ``4_cts.odb`` traced all 16,802 scan
flops onto the 16 chains and passed::

    longest chain 1051 flops (1051 shift cycles a pattern), even split 1050.1, limit 1102.6
    1371 scan cycles at 10.0 ns, 34605 functional clock edges during the shift
    SCAN SHIFT PASS

With ``--broken`` it failed chain 0 (157 mismatches from cycle 1,050) and
passed the other 15. On the release 1.1 ``3_3_place_gp.odb`` it stopped
before the simulation::

    longest chain 1300 flops (1300 shift cycles a pattern), even split 1050.1, limit 1102.6
    longest chain 1300 is more than 5% over the even split

``tests/cases/scan_stitch_spares.tcl`` adds four SDFHx1 and four DFFHQNx1
spares with tied inputs to the trial's ``3_2_place_iop.odb`` and stitches the
chains. It passed, and it failed with ``FLW-0918`` (4 of 8 spare flops joined a
chain) against a copy of the stitch without the spare filter.

Not checked
-----------

The trial stopped at the clock tree stage, so the steps were timed with
placement estimates and sign-off has not judged these chains. The spare cells
are not yet in the flow, so the ``scan_en`` tree was not run with spares, and
``tests/scan_shift.py`` was not run on a database that holds them.
