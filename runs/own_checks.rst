Reset four-state and scan shift simulations
===========================================

Two of the project's own checks were run. ``tests/reset_xsim.py`` simulates
the RTL in four states from power-up through the three port resets and looks
for unknown control outputs. ``tests/scan_shift.py`` shifts patterns through
the 16 stitched chains of a placed netlist. The reset simulation fails on the
RTL of commit 98ee8a6 and the scan shift passes.

Reset simulation
----------------

Icarus Verilog (``iverilog -g2012``) rejects the RTL as written at two places:

- ``rtl/wmr_matcher.sv:522`` assigns a conditional of two enum literals to the
  enum ``reg_state`` ("This assignment requires an explicit cast"),
- ``rtl/wmr_staging.sv:162`` connects the output port ``rdata`` to
  ``read_data[128*i +: 128]`` inside ``for (genvar i ...)``, and Icarus does
  not take the genvar as a constant there.

The script therefore converts the RTL with yosys (``read_slang``, ``proc``,
``bwmuxmap``, ``write_verilog -noattr``) into ``build/own_checks/`` and
simulates that, with the kit cells from ``tb/cells`` and the SRAMs from
``tb/models``. Every register starts at x. All four functional clocks run at
their periods, ``scan_clk`` is held low, ``rate_sel``, ``test_mode`` and
``scan_en`` are 0, and inputs are idle (valids 0, readies 1, data 0). The
specification gives no reset length, so the three port resets are held for 16
cycles of ``clk_ring`` (160 ns), well over the three cycles that the
integration notes ask for, and released together away from any clock edge.
The 16 control outputs are sampled mid-cycle in their own clock from 80 ns,
halfway through the reset, to 300 ring cycles after the release. A run takes
4 to 6 s.

The core clock is unknown for its first 5.3 ns, while the select
synchronisers of the mux settle, and known from then on. Because
``core_rst_n`` is held for 160 ns, the core reset acts with the clock running,
as the integration notes require. The fabric, ring and pass-through outputs
and every ready are known throughout. Three core outputs are not.

.. code-block:: text

   mir_tlast        core        2887     2887       81.067     3159.471      x FAIL
   mir_last         core        2887     2887       81.067     3159.471      x FAIL
   cpl_tvalid       core        2887     2806      167.467     3159.471      x FAIL
   RESET XSIM FAIL (3 outputs unknown)
   assertion failed 2807 times at lympstone_wmr_rtl.v:23012 (\u_completion.in_flight  != 2'h3)

``cpl_tvalid`` turns unknown 7 ns after the release. The function
``one_hot`` in ``wmr_completion.sv`` shifts ``256'(enable)`` by a tag register
that has no reset, and a shift by an unknown amount is all x, even with
``enable`` low. The per-tag flags, the picker and ``in_flight`` then go
unknown, which also fires the assertion at ``wmr_completion.sv:375``. The
gates compute 0 here, so only four-state simulation is affected. Written as
``enable ? (256'd1 << tag) : '0`` in a copy under ``build/``, the output and
the assertion were clean. ``mir_tlast`` and ``mir_last`` are bits of the
mirror output register ``out_beat``, which has no reset, and stay x until the
first packet. They need a reset of their own, or the check must treat them as
data while ``mir_tvalid`` is low.

==================================================  ============================================
RTL                                                 Outputs unknown
==================================================  ============================================
commit 98ee8a6                                      mir_tlast, mir_last, cpl_tvalid
``one_hot`` with the conditional (copy in build/)   mir_tlast, mir_last
bad input, ``mir_tvalid`` reset removed             mir_tvalid, mir_tlast, mir_last, cpl_tvalid
==================================================  ============================================

Both causes were then fixed in the RTL. ``one_hot`` takes the conditional
form, and ``mir_tlast`` and ``mir_last`` leave the mirror transmitter through
flops of their own, reset and loaded only with a beat. The simulation then
printed ``RESET XSIM PASS`` with all 16 control outputs known, and the
top-level bench still passed 19 of 19 items.

With ``--broken`` the script removes the reset of ``mir_tvalid`` in a copy of
the RTL. ``mir_tvalid`` is then reported x on 77 samples from 81 ns to 162 ns,
until the first cycle after the release loads it.

Scan shift
----------

The netlist was written by openroad from the placed database of the first
placement (``build/flow/results/asap7/lympstone_wmr/base/3_place.odb``, RTL
commit dd20d89). The kit's Verilog models in ``platforms/asap7/verilog/stdcell``
cover only the RVT cells, and their flops are clocked through the delayed
signals of ``$setuphold``, which Verilator ignores. The script therefore
writes models of the 128 cell types that the netlist uses into
``build/own_checks/``: combinational cells from the functions of the kit's TT
Liberty files, SDFH and ICG by hand, and the SRAMs from ``tb/models``. Chains
are traced from ``scan_in[k]`` through SI pins, buffers and inverters to the
AND gate before ``scan_out[k]``, and all 16,799 scan flops are on a chain.
Each SDFH passes its bit on through QN, so a chain of odd length inverts.

In ``scan_shift`` (``test_mode`` 1, ``scan_en`` 1, ``scan_clk`` at 10 ns, the
four functional clocks toggling) each chain receives a walking one, a walking
zero and 256 random bits over 1,622 scan cycles. Every chain returned its
pattern after exactly its length.

================  ======  ========  ======================  ======
Chains            Length  Inverted  Clock root              Result
================  ======  ========  ======================  ======
0, 3, 6           1,301   yes       core (OR3 of the mux)   pass
1, 2, 4, 5, 7-9   1,302   no        core (OR3 of the mux)   pass
10                2       no        rate a synchroniser     pass
11                2       no        rate b synchroniser     pass
12-14             1,212   no        fabric test mux         pass
15                142     no        ring test mux           pass
================  ======  ========  ======================  ======

The lengths agree with the stitch report of the flow (FLW-0914). Writing the
netlist and building it with Verilator took 82 s on 4 threads, and the
simulation 0.1 s. The same check passed on the clock-tree database of that run
(``4_cts.odb``, same chains) and on the placed database of a clean clone at
commit a35628d (16,977 flops, chains of 1,317 and 1,318 in the core and 1,218
and 144 in fabric and ring). With ``--broken`` the SI of flop 651 of chain 0
(``u_mirror_tx.out_beat[7]``) is tied to 0, and chain 0 fails with 165 of 322
bits wrong while the other 15 pass.

Spare cells
-----------

``scripts/check_spares.py`` finds the spare cells of a database by name
(``spare_<type>_g<column>_<row>_<n>``, with one ``spare_TIELOx1_g<column>_<row>_0``
a group) and judges five rules. The mix (``SPARE_MIX``) and the distance
(``SPARE_DISTANCE``) come from ``flow/config.mk``. A missing or unparsed
variable, a missing database or a block without rows fails the check
before any rule is judged. ``make own-checks`` runs it on the routed
database of the eco variant.

===================  =========================================================
Rule                 Passes when
===================  =========================================================
spare groups         at least one group exists, every group holds exactly the
                     mix on masters of the named type and one TIELOx1, and no
                     other ``spare_`` cell exists
spare placement      every spare and tie cell is FIRM or LOCKED and dont_touch
spare inputs tied    every signal input of a spare is on its group's
                     ``spare_tie_lo_`` net, driven by tie cells alone, and
                     the clock pin of a spare flop is on a clock net
spare outputs open   every signal output of a spare is on no net, or on a net
                     with no other pin
spare distance       every sampled point of the rows lies within
                     ``SPARE_DISTANCE`` (Manhattan) of the centre of a spare of
                     each type
===================  =========================================================

The rows' union is sampled on the lower and upper edge of every row, every
1 um along each edge and at both ends, which is 99,335 points on this core.
Any point of a row lies within 0.5 um in x and 0.135 um in y of a sample, so
the true worst distance is at most 0.64 um above the reported one. On the
database below, a 0.1 um grid with four lines a row raised the worst by
0.04 um (AO22x1, 33.14 to 33.18 um).

No routed database with spares exists yet. The check was run on the
release 1.1 floorplan database (``2_floorplan.odb`` of the database of
record), into which ``flow/spare_cells.tcl`` had placed the spares. The script was
a version that had not landed (blob 98534a7), run with its settings
(``SPARE_MIX = SDFHx1:2 XOR2x1:1 AO22x1:1 AOI21x1:1 OAI21x1:1 NAND2x1:2
NOR2x1:2 BUFx2:1 INVx1:2``, ``SPARE_DISTANCE = 60``, ``SPARE_PITCH =
21.6``). It placed 88 groups and left out 8 grid points over the macros.
``tests/cases/spare_faults.py`` then wrote three bad copies of that database:

.. code-block:: text

   openroad -python -exit tests/cases/spare_faults.py --odb SPARES.odb \
       --config flow/config.mk --out build/own_checks/spare_faults

It destroys one of the two INVx1 of group g0_0 (``spare_removed``), connects
the output of ``spare_AO22x1_g0_0_0`` to the D input of the nearest flop
through a new net (``spare_output_loaded``), and destroys the 15 groups within
60 um of the row point nearest the core's centre, (115.992, 81.810)
(``spare_gap``). Every fault fails its own rule and no other.

=====================  =======  ================================================================
Database               Result   Failing rule and figure
=====================  =======  ================================================================
floorplan with spares  pass     none, worst point (152.456, 2.160) 33.14 um from an AO22x1
spare_removed          fail     spare groups: g0_0 has 1 INVx1 for 2
spare_output_loaded    fail     spare outputs open: ``spare_AO22x1_g0_0_0/Y`` on
                                ``spare_fault_load`` with 1 other pin
spare_gap              fail     spare distance: (114.656, 79.920) 62.73 um from the nearest
                                OAI21x1, against 60 um
release 1.1 routed     fail     all five rules, no spare cells found
=====================  =======  ================================================================

The last row is the routed database of record of release 1.1
(``eco/6_final.odb``) with the same settings. With the ``flow/config.mk``
of release 1.1, which sets no ``SPARE_MIX``, the check stops with
``FAIL  input: SPARE_MIX is not set in the configuration``. A run takes
about 2 s.

The check and the three faults were then run on the routed database of the
eco variant of the first release 1.2 rebuild (``eco/6_final.odb``, built
from commit 7407678, whose spares hang their flops' clock pins on the core
clock leaves). The generator destroyed the same INVx1 and the same 15
groups, and tied the AO22x1 output to ``_077202_/A``. Each bad copy exits 1
on its own rule only, and the database itself exits 0:

=====================  =======  ================================================================
Release 1.2 database   Result   Failing rule and figure
=====================  =======  ================================================================
first rebuild          pass     none, 1,144 spares and 88 tie cells, 2,728 input pins, worst
                                point (152.456, 2.160) 33.14 um from an AO22x1
spare_removed          fail     spare groups: g0_0 has 1 INVx1 for 2
spare_output_loaded    fail     spare outputs open: ``spare_AO22x1_g0_0_0/Y`` on
                                ``spare_fault_load`` with 1 other pin
spare_gap              fail     spare distance: (114.656, 79.920) 62.73 um from the nearest
                                OAI21x1, against 60 um
=====================  =======  ================================================================

On the routed database of the release 1.2 run of record (commit 4d17086)
the check, run by ``make own-checks``, passed its 5 rules with the same
figures: 1,144 spares and 88 tie cells, 2,728 input pins, worst point
(152.456, 2.160) 33.14 um from an AO22x1. The bad copies were not made
again on that database.

The check does not judge whether the spares stand on legal sites or whether
the tie nets are dont_touch. Legal sites are left to the placement and DRC
checks of the sign-off run.

Not checked
-----------

The reset simulation runs on the converted RTL, not on the RTL as written and
not on a netlist. The scan shift is two-state and zero-delay, so it shows
connectivity and clocking in shift but no hold margin, and capture mode was
not simulated.
