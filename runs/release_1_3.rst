Release 1.3 run of record
=========================

Release 1.3 carries the RTL that mends RX-1 to RX-3 and RX-5 to RX-7 of the
design review, at ``FABRIC_FIFO_DEPTH`` 6 with each Gray pointer crossing
bounded at 250 ps. The die, floorplan and flow scripts are those of release
1.2. It was built by ``make signoff FLOW_CORES=8`` in a clean clone with
``build/`` on a local disk under /var/cache.

First attempt
-------------

A clean clone of commit 1194588 reached the clock tree stage. Its setup
repair stopped 38.2 ps short of its 35 ps margin on one endpoint::

    final | 0 | 429 | 35 | 9 | 12 | +0.0% | -38.227 | ... | 5 | u_matcher.rdd_ready$_SDFF_PP0_/D

The path ran from ``cmd_tag`` through a 256-way lookup of the tag's valid
flag, which held ``rdd_ready`` low only when the command's tag was busy, and
``cmd_`` enters on the west edge while the flags sit in the completion poster
on the east side. The run was stopped there. Commit db44eda holds
``rdd_ready`` low in the cycle after every ``cmd_`` transfer instead, without
the lookup, and the bench case that expected a command's first read in the
cycle after the command now expects it one cycle later. In the run of record
the same stage ends at +35.1 ps against the margin, worst setup +33.2 ps.

Run of record
-------------

A clean clone of commit db44eda, started at 01:42 UTC. Commit af6594f and
the commits before 05e7faa differ from it in documents only.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time (min)
     - Result
   * - Synthesis
     - 2
     - 79,797 cells, 73,614 logic cells, 17,791 flops (71,648, 66,245 and
       16,802 in release 1.2)
   * - Floorplan and placement
     - 20
     - 59% of the core with the macros after placement, against 55% in
       release 1.2 at the same stage
   * - Clock trees
     - 20
     - setup +33.2 ps and hold -5.6 ps at the flow's estimates, the hold miss
       in the scan clock's group at three pointer synchroniser inputs
       (the flow's SDC leaves ``scan_en`` free); met at global route
   * - Global route
     - 20
     - no overflow; setup +35.0 ps and hold +10.0 ps against the margins
       after repair, 914 hold cells; 62% of the core
   * - Detailed route
     - 37
     - 0 violations, 872,752 um of wire (748,593 um in release 1.2)
   * - Final report, base
     - 9
     - setup -3.7 ps on 7 ``core_a`` endpoints, hold -3.1 ps (``core_a``)
       and -3.9 ps (``scan``), two corners in one session
   * - ECO, first round
     - 30
     - 24 slew repairs, 10 setup endpoints (14 cells resized, 13 of them to a
       faster Vt), 152 hold cells; 55 nets with a wire cut on a pin, 2,275
       nets of changed cells and 13,550 neighbours rerouted; routed at the
       first attempt; setup +17.7 ps, hold +4.6 ps after extraction
   * - ECO, second round
     - 25
     - 3 slew repairs, 1 setup endpoint, 36 hold cells; 41 cut nets, 73
       changed nets and 1,248 neighbours rerouted; routed at the first
       attempt
   * - Final report and GDS of the ECO
     - 8
     - setup +9.7 ps (``fabric``), hold +4.5 ps (``scan``), the pointer
       bound's group +22.5 ps, two corners in one session; 107,126 cells
   * - Sign-off run
     - see below
     - FAIL in ``crossings`` alone among the checks that had finished
   * - Own checks
     - see below
     - running when this record was written

Both ECO rounds printed their attempt counts::

    [INFO FLW-0955] eco round 1: detailed route attempts 1
    [INFO FLW-0955] eco round 2: detailed route attempts 1

Utilisation rose with the RTL: 62% of the core with the macros after global
route, against 56% in release 1.2 on the same die. The floorplan rules hold
utilisation to 46% to 62%.

Sign-off
--------

The run's ``crossings`` check found one crossing with no entry, in both rate
modes::

    fail unlisted/func_200g: 1 crossings with no [[crossing]] entry:
      u_placement.word_fifo.rd_index_q[3] (fabric) to
      u_placement.word_fifo.rd_to_wr.stage1_q[3] (core_a)

Bit 3 of a pointer equals bit 3 of its index, and synthesis keeps one
register for both. At depth 5 it kept the W FIFO's under the Gray name; at
depth 6 it keeps the read pointer's under the index name. The burst and
result FIFO entries already took either name; commit 05e7faa makes the W FIFO
entry do the same. ``signoff run --only lock,crossings`` on the same
database with that configuration passes 13 of 13. The full ``signoff run
--record`` on the database with commit 05e7faa's configuration was started
at 05:12 UTC and had not finished when this record was written, so release
1.3 is not signed off here.

The run ended ``SIGNOFF FAIL``, 26 checks passed, with ``crossings``,
``clocks`` and ``faults`` failed and frozen, antenna, rebuilt, levels and
record not applicable (record wrote 48 figures). Every other check passed,
slack with 54 of 54 items and goals with 10 of 10.

``clocks`` found clock slew over its 60 ps limit at TT, in all three modes::

    fail slew/func_200g/TT: 65.725 ps (at most 60),
      u_passthrough.u_south.gen_group[9].out_q[578]$_DFF_P_/CLK; 14 of 17967 pins over

The same pins meet the limit at SS and FF. The 14 pins are every sink of
one net, ``u_passthrough.u_south.gen_group[9].out_clk``, driven by that
group's output clock gate (an ICGx5 at 164.05 um, 15.39 um). Its flops lie
between 185.8 and 190.9 um in x and 29.4 and 34.3 um in y, so the gate sits
about 22 um west and 14 um south of them, and the gated net has no buffer
(read from the routed database with OpenDB). The item stands
in ``signoff/pending``; placing a clock gate beside its sinks, or
buffering a gated net of that length, is a change to the clock tree stage
and needs a rebuild.

``faults`` could not apply one of its ten patches::

    error carry_hold_limit_late: patch exited with 1: 1 out of 1 hunk FAILED

The patch's context holds the burst and result widths of the placement unit,
which the ninth tag bit changed. The patch is regenerated with the same
change to ``HOLD_LIMIT`` (all ten apply again with ``patch --dry-run``). The
second sign-off run, started before this was found, still had the old patch.

CI
--

``.ci/run`` with an empty HOME and a bare environment (``env -i``) passed on
commit af6594f in 37 min 43 s at ``FLOW_CORES=4``, beside the flow, and on
commit 25c9511 in 36 min 9 s.

Sign-off run with the corrected configuration
---------------------------------------------

``signoff run --record`` in a clean clone of commit 2171eba, on the
database of the rebuild (``-D results=... -D final=...`` naming its base and
ECO folders), gave::

    SIGNOFF OPEN lympstone_wmr (not signed off): 28 passed; open: clocks;
      not applicable: frozen, antenna, rebuilt, levels, record

``crossings`` passed 13 of 13 and ``faults`` 10 of 10. ``clocks`` failed only
on the TT clock slew that stands in ``signoff/pending``. A run started from
commit 05e7faa, before the fault patch was regenerated, was stopped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``runs/signoff.csv``)
     - Release 1.2
     - Release 1.3
   * - setup, worst (SS, ``func_200g``)
     - +29.2 ps
     - +17.7 ps
   * - hold, worst
     - +8.4 ps (SS, ``scan_shift``), +9.9 ps at FF
     - +5.5 ps (FF, ``scan_shift``)
   * - clock slew, worst
     - within 60 ps
     - 65.7 ps at TT (open)
   * - static IR drop
     - 1.27%
     - 1.18% (8.3 mV)
   * - power, ``test=workload``
     - 81.8 mW
     - 84.3 mW
   * - placed cells, utilisation
     - 83,434, 55.9%
     - 107,126, 62.2%
   * - cell area
     - 12,632 um2
     - 15,219 um2
   * - wire
     - 749,531 um
     - 874,963 um
   * - coverage, mutants
     - 99.3% / 98.7%, 30 of 30 and 20 of 20
     - 99.3% / 98.7%, 30 of 30 and 20 of 20
   * - DRC, LVS
     - 0 beyond stock, 7 of 7
     - 0 beyond stock, 7 of 7

The 107,126 placed cells against 83,434 in release 1.2 were not broken down
by kind in this session.

Own checks
----------

Read from the ``make own-checks`` output of the same ``make signoff``, which
returned 2 after 244 min:

- four-state reset simulation: RESET XSIM PASS;
- depth simulation: DEPTH SIM PASS (depth 6 at 1000 in both modes with 330 ps
  on every pointer crossing; depth 5 at 868 in 200G, a listed miss);
- clock report at SS: core_a 348.4 / 66.9 ps, core_b 348.7 / 66.9 ps,
  fabric 346.8 / 47.3 ps, ring 160.5 / 13.3 ps (insertion / skew) in the
  functional modes; in ``scan_shift`` the scan clock misses::

      scan_shift scan         17971        364.0        284.1      79.9   311.3 to 334.3  MISS
      scan_shift scan          3682        364.0        316.7      47.3   fabric tree
      [ERROR FLW-0941] 1 clock figures over their limits in scan_shift at SS

  Release 1.2 had 2.3 ps to spare here, with the same latest pins in the
  fabric tree, which the tree builder does not bound. The item stands in
  ``signoff/pending``;
- clock report at FF: every figure met (core 244.8 / 53.3 ps, scan 254.4 /
  61.2 ps); SLVT cells 6,955 of 107,126 (6.5%).
- minimum pulse width: FLW-0954 in both rate modes at SS, FF and TT. The
  script found no register clock pin to check on ``core_a`` and ``fabric``
  and only the two mux synchronisers on ``core_b``, 147 pins in all
  against every register pin in release 1.2; every pin it checked met (worst
  492.5 ps, ``func_100g`` at SS). The cause was not traced; the item stands
  in ``signoff/pending``;
- floorplan rules: 55 passed, 0 failed (utilisation within 46% to 62%);
- spare cells: 5 of 5 rules, every type within 33.14 um against 60 um;
- scan shift: SCAN SHIFT PASS through 16 chains of 1,111 or 1,112 flops
  (even split 1,111.9, limit 1,167.5), 1,432 scan cycles.
