Closure of the sign-off misses
==============================

The earlier run of record (RTL 87c9de7, flow scripts 9bdf34b, *Sign-off run
of record*) failed ``slack`` and ``electrical`` on three listed misses. Each
was traced to its cause on that run's database, fixed in the scripts, tried
in a work area of its own, and then rebuilt with one ``make signoff`` from a
clean checkout. The die was also made 1.6 times as wide as tall, as the
locked limits now ask (``die_area_um2`` 41,800 to 43,200 um2 and
``die_aspect`` 1.592 to 1.608): 262.224 um by 163.89 um, with the core
unchanged at 255.312 um by 159.57 um.

Causes and fixes
----------------

Setup, ``func_200g`` at SS
    The four failing endpoints were matcher register reads, from
    ``reg_state[3]`` (an SDFHx1 with 13 loads) through a 117-load select to
    ``mreg_rdata``. The flow repaired with no setup margin after the tree
    and at global route, and the platform's SDF* dont-use rule kept every
    repair before the ECO from sizing the scan flops. ``make -f
    flow/flow.mk grt-step`` on the base database of that run timed the worst
    200 extracted endpoints with global-route estimates and with the final
    SPEF. The 149 endpoints within 60 ps of failing at global route lost up
    to 45.9 ps to extraction, 30.5 ps at the 90th percentile and 35.5 ps at
    the 95th, and the median gained 3.4 ps. The largest steps were on clock
    gate enables in staging. The flow now repairs setup 35 ps clear from the
    clock tree on, only synthesis is kept off the scan flops, and the ECO
    keeps the wires of cells whose threshold voltage is all that changed.

Output hold, ``scan_shift``
    The last flop of each chain reaches ``scan_out`` through an AND gate
    with ``scan_en``. The flow SDC held ``scan_en`` at 0, which makes the
    gate's output constant, so the flow never timed these paths, while
    sign-off holds ``scan_en`` at 1. On the earlier database, a one-corner FF
    session with the flow SDC shows no path to ``scan_out[11]``; with
    ``scan_en`` free and the clock gates' SE pins held at 0 it shows
    -24.3 ps, against sign-off's -24.0 ps. The launching flop, the core clock
    mux's B select synchroniser, is clocked at the clock pin, about 160 ps
    ahead of the tree, and the output is timed against the register nearest
    the mean arrival. The flow SDC now leaves ``scan_en`` free, so every
    shift path to an output is repaired, and the ECO runs a second round on
    the extracted result of the first.

Slew
    Placement left ``scan_en`` as one net, and the resizer at the clock tree
    stage buffered it with leaves of up to 105 pins. The far pins reached
    364 ps once routed. The clock tree stage now builds ``scan_en`` as a
    tree of its own, at most 24 pins on a BUFx4 leaf within 25 um and at
    most 8 drivers a level, and the ECO repairs slew with a 15% margin.

Clock insertion
    The core kept its size and the trees their structure. On the new
    placement the core tree was estimated at 343.5 ps at the clock tree
    stage, with wires on M5, against 356.3 ps on the earlier placement,
    which came to 344.3 ps once routed.

Trial work area
---------------

The fixes were first run in a work area of their own (RTL 87c9de7, flow
scripts as of commit 72b8519 up to the final report). Its first ECO stopped
in detailed route with DRT-1231 on the SI pin of a scan flop beside a new
hold buffer::

    [ERROR DRT-1231] Pin u_mirror_tx.skid_beat\[90\]$_DFF_P_/SI does not have access point

The ECO now also reroutes the signal nets of every cell within a row and
1 um of a changed cell, and when a pin is still left without access it sends
that cell's nets back to the router (commit 2054a35)::

    [INFO FLW-0951] 71 nets of changed cells and 1252 of their neighbours rerouted, 1 cells swapped in place
    [WARNING FLW-0952] route attempt 1 stopped on 1 pins without access, routing their cells' nets again

The second attempt routed with no violation. An ECO trial on the earlier
database also showed two faults that the committed ECO no longer has: the
dont-use list was set only after slew repair, which then used an HB delay
cell as a buffer (115 ps on a clock gate enable, -77.4 ps at SS), and one
round left a scan-shift hold path at -8.7 ps at FF that its own timing had
met.

The full ``signoff run`` on the trial database (``-D results=... -D
final=...``, 19.7 min on 7 threads) failed only where a pending row had
nothing under it and in the record figures, which only the run of record
writes::

    FAIL  electrical   19 of 20 items passed
            fail pending/slew/*: nothing fails under the pending row lympstone_wmr:electrical:slew/*: remove the row
    FAIL  slack        54 of 56 items passed
            fail pending/setup/func_200g/SS: nothing fails under the pending row ...
            fail pending/output_hold/scan_shift/*: nothing fails under the pending row ...

Its worst hold was 1.0 ps at FF, on ``axi_bvalid``, which is timed against
the register nearest the mean fabric clock arrival. The ECO's two-corner
session had met that path by 5.3 ps, because with both corners loaded it
picks another register.

First clean rebuild
-------------------

``make signoff FLOW_CORES=8`` ran in a fresh clone of commit ebd350f (the
trial's scripts with the verification cases of the frozen RTL merged), with
``build/`` linked under ``/var/cache``. While it was in its flow stages,
commit 93ec3fd emptied ``signoff/pending`` and the clone was moved to it;
no file that the flow reads changed. The flow stages took about two hours
and the sign-off run 23 min.

The ECO's first round met DRT-1231 twice and routed on the third attempt::

    [INFO FLW-0951] 269 nets of changed cells and 2588 of their neighbours rerouted, 2 cells swapped in place
    [ERROR DRT-1231] Pin u_placement.word_fifo.gated.entry\[3\].word_q\[158\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0952] route attempt 1 stopped on 1 pins without access, routing their cells' nets again
    [ERROR DRT-1231] Pin u_placement.word_fifo.gated.entry\[2\].word_q\[185\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0952] route attempt 2 stopped on 2 pins without access, routing their cells' nets again

Sign-off passed every check but ``crossings``::

    FAIL  crossings    12 of 13 items passed, 218 s
            fail synchroniser/u_placement.word_fifo.wr_gray_q: u_placement.burst_fifo.rd_index_q[3]: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL lympstone_wmr (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

Synthesis keeps one register for bit 3 of a Gray pointer and bit 3 of its
index. On the netlist of the trial it kept ``rd_index_q[3]`` of the burst
FIFO, and on this one ``rd_gray_q[3]``, so the configuration's entry for the
first name matched nothing. The entries now take either name (commit
7befa09), and ``signoff run --only crossings`` passes on both netlists. The
rest of the design passed: setup +15.3 ps at SS (``func_200g``), hold
+5.4 ps at FF, no slew, capacitance or DRC fault.

A second full ``signoff run`` on the same database, with the corrected
configuration and without ``--record``, passed all 28 design checks::

    FAIL  record       30 of 34 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL lympstone_wmr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``make own-checks`` passed on the database: the four-state reset simulation,
depth 5 and 7 at 1000 beats per kcycle with latency 9, the clock report
(core 338.7 ps insertion and 63.5 ps skew at SS in ``func_200g``, fabric
317.3 and 61.7 ps, SLVT 9.7%), pulse width at SS, FF and TT, 55 floorplan
and scan rules, and the shift simulation of all 16 chains.

The ECO's hold margin was raised from 5 ps to 10 ps (commit 149a85e) after
the trial, before this run's result was known, and a second clean rebuild
was started from that commit.

Run of record
-------------

``make signoff FLOW_CORES=8`` ran in a fresh clone of commit 149a85e (ECO
hold margin 10 ps), started at 06:54 with the first clean rebuild still
running beside it. Before its sign-off step the clone was moved to commit
7befa09, whose only change is the crossing entries of the sign-off
configuration; no file that the flow reads changed. The flow stages took
about 2 h 25 min and the sign-off run 18 min. The build is the first clean
rebuild's up to the ECO, since the same scripts ran at the same thread
count on the same RTL.

The ECO's first round repaired hold to 10 ps with 308 buffers, rerouted 764
nets of changed cells and 7,905 of their neighbours, and routed on the
second attempt after one DRT-1231. The second round added 29 hold buffers
and rerouted 66 and 1,078 nets, again on the second attempt.

::

    PASS  crossings    13 of 13 items passed, 93 s
    PASS  electrical   19 of 19 items passed, 216 s
    PASS  slack        54 of 54 items passed, 219 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lympstone_wmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is a matcher register read at SS, +16.4 ps
(``u_matcher.u_rsp_skid.out_valid`` to ``mreg_rdata[3]``), and the worst
hold a scan link in the matcher at FF, +9.9 ps. ``worst_paths.rpt`` held
the worst path of each clock of this run at commit d9e0330; it now holds
those of the release 1.2 run of record.

``make own-checks`` then passed on the same database, and ``make signoff``
returned 0 after 2 h 57 min in all:

- four-state reset simulation, no control output unknown after reset;
- depth 5 and 7 at 1000 local and 1000 mirror beats per kcycle, latency 9;
- clock report from the routed parasitics, core 339.6 ps insertion and
  63.1 ps skew at SS (340.2 and 63.1 ps for ``core_b`` in ``func_100g``),
  fabric 317.3 and 61.9 ps, ring 214.2 and 27.8 ps; at FF core 241.3 and
  57.7 ps, fabric 218.0 and 54.1 ps; SLVT 8,043 of 83,328 cells (9.7%);
- minimum pulse width, worst 417.0 ps (``func_200g``, SS), 451.2 ps at TT
  and 457.9 ps at FF;
- 55 floorplan and scan rules;
- scan shift through all 16 chains, 16,746 flops.

The core tree's insertion at SS is 10.4 ps inside its 350 ps limit, against
5.7 ps in the earlier run of record.

Before and after, by class
--------------------------

========================  ============  ============  ============  ============
Class                     Earlier run   Trial work    First clean   Run of
                          of record     area          rebuild       record
========================  ============  ============  ============  ============
setup, SS                 -19.2 ps      +21.8 ps      +15.3 ps      +16.4 ps
hold, FF                  +6.1 ps       +1.0 ps       +5.4 ps       +9.9 ps
output hold, shift, FF    -24.0 ps      met           +16.8 ps      +16.1 ps
slew over 320 ps          56 pins       0             0             0
worst slew, SS            364 ps        271 ps        270 ps        273 ps
die (um)                  259.632 x     262.224 x     262.224 x     262.224 x
                          163.89        163.89        163.89        163.89
verdict                   FAIL          FAIL          FAIL          PASS
========================  ============  ============  ============  ============

The trial failed only on pending rows with nothing under them and on the
record figures, and the first clean rebuild only on the configuration entry
for the crossings. Clock figures are in the own checks below.
