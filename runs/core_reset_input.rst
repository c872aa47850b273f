Core reset input
================

``core_rst_n`` showed 263 ps of internal delay at SS in the release 1.1
hand-off views, most of it in two HB4xp67 hold cells between the port and
the first stage of the core reset synchroniser. This record traces the hold
requirement that placed them.

Path before
-----------

The path was read on the release 1.1 database of record (``eco/6_final.odb``
with its SPEF) in one OpenROAD session a corner, with the flow SDC
(``constraints/flow.sdc``) that the tree stage repairs against, by
``report_checks -path_delay min -through [get_ports core_rst_n] -to
u_core_reset.u_sync.stage1_q/D -format full_clock_expanded``. At FF::

     0.0    0.0   clock scan (rise edge)
   179.0          u_mirror_tx.skid_beat[339]/CLK, the reference register
     0.0  179.0 ^ input external delay
    10.2  190.0 ^ input234/Y (BUFx2_ASAP7_75t_L)
    33.5  223.5 ^ hold14493/Y (HB4xp67_ASAP7_75t_R)
     5.6  229.1 v _114581_/Y (INVx1_ASAP7_75t_R)
    41.9  271.0 v hold14494/Y (HB4xp67_ASAP7_75t_R)
          271.0   data arrival time

   228.7          u_core_reset.u_sync.stage1_q/CLK (SDFHx1), through
                  ctree_core_l2_930 and ctree_core_lleaf_508
     8.0  236.7   clock uncertainty
     3.3  240.0   library hold time
          31.0    slack (MET)

At SS the same cells take 18.9, 66.7, 12.6 and 92.7 ps, and the slack is
146.4 ps.

Cause
-----

The requirement is a hold check in shift and capture, not in the rate modes.
The functional SDCs cut hold on the reset inputs, since they land on
synchronisers. In test the tester drives ``core_rst_n`` on the scan clock, so
the flow SDC and ``scan_shift`` give it an input delay of 0 at minimum against
the register nearest the mean scan clock arrival, as they do every input. The
capturing register is the first synchroniser stage, an SDFHx1 clocked by the
scan clock through the core tree, and its D pin is checked whatever SE holds.

The budget and the capture clock are the ones that the specification states
for every test input. What sets this port apart is where its register sits in
the core tree. Its leaf hangs from ``ctree_core_l2_930``, which lies 36 ps of
wire away from its parent, so its clock arrives 49.7 ps after the reference
register at FF (37.1 ps at SS), within the 80 ps skew limit. Without the hold
cells the data would arrive at about 195.6 ps against 240.0 ps required,
44.4 ps short, and the flow repairs hold with 10 ps of margin. The resizer
took two HB4xp67 cells, the smallest delay cell that meets 54 ps in one step
each of about 35 to 42 ps at FF. HB cells are 2.2 to 2.6 times slower at SS,
which gives the 263 ps that the SS view shows.

Decision
--------

The requirement stands and the cells stay. The input budget is the one the
chip is given for every test input, the capturing register and its clock are
right, and the delay counts only against the asynchronous bound of the rate
modes, which it meets with 735 ps to spare at SS. The integration notes give
the input's budget table, so the chip sees the delay.

Path after
----------

The same reading on the database of the first release 1.2 rebuild
(``eco/6_final.odb`` of the rebuild from commit 7407678) finds the same
structure. It was not repeated on the run of record's database. The flow
again placed two HB4xp67 cells, and the capturing register again hangs from
a late leaf. At FF::

     0.0    0.0   clock scan (rise edge)
   195.7          spare_SDFHx1_g9_1_0/CLK, the reference register
     0.0  195.7 ^ input external delay
    10.2  207.0 ^ input234/Y (BUFx2_ASAP7_75t_L)
    34.3  241.2 ^ hold13105/Y (HB4xp67_ASAP7_75t_R)
     5.7  246.9 v _114581_/Y (INVx1_ASAP7_75t_R)
    41.8  288.8 v hold13106/Y (HB4xp67_ASAP7_75t_R)
          288.8   data arrival time

   243.0          u_core_reset.u_sync.stage1_q/CLK (SDFHx1), through
                  ctree_core_l2_934 and ctree_core_lleaf_472
     8.0  251.0   clock uncertainty
     3.8  254.8   library hold time
          34.0    slack (MET)

At SS the reference register is ``u_mirror_tx.skid_beat[140]`` at 276.8 ps,
the capturing register's clock arrives at 340.4 ps, the port to D takes
194.9 ps (18.9, 68.4, 12.9 and 92.6 ps in the four cells), and the slack is
121.4 ps.

.. list-table::
   :header-rows: 1

   * - Flow SDC, one corner a session
     - Release 1.1
     - Release 1.2
   * - Capture clock after the reference, FF
     - 49.7 ps
     - 47.3 ps
   * - Hold slack at FF with the two cells
     - 31.0 ps
     - 34.0 ps
   * - Port to D at SS
     - 192.3 ps
     - 194.9 ps
   * - Hold slack at SS
     - 146.4 ps
     - 121.4 ps

The reference register is picked anew each time the SDC is read, and on the
release 1.2 database at FF it is one of the spare flops, which hang on the
core tree like free registers. Sign-off's ``scan_shift`` SDC was not used for
this reading, since ``report_checks`` through a test input that gates the
clock mux had not finished after 25 minutes on the release 1.1 database, and was stopped.
