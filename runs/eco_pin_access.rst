ECO detailed route and pin access
=================================

The ECO (``flow/eco.tcl``, two rounds in the ``eco`` target of
``flow/flow.mk``) repairs timing on the routed database and routes again
only the nets that the repair touched, with the nets of their neighbours.
In the release 1.1 run of record its first round stopped twice in detailed
route and routed at the third attempt (``5_4_eco.log`` of that run)::

    [INFO FLW-0951] 1006 nets of changed cells and 9039 of their neighbours rerouted, 2 cells swapped in place
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_placement.word_fifo.gated.entry\[2\].word_q\[293\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0952] route attempt 1 stopped on 1 pins without access, routing their cells' nets again
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_placement.word_fifo.gated.entry\[3\].word_q\[26\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_staging.word_last_low\[236\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0952] route attempt 2 stopped on 3 pins without access, routing their cells' nets again

The second round (``5_5_eco.log``) routed at its first attempt. The count
of 3 in the second warning includes the pin of the first attempt, since the
retry read the whole log.

Failing case
------------

Pin access itself passed in every attempt (``DRT-0166 Complete pin
access`` with no error). Each stop came in the second search-and-repair
iteration. The three flops are SDFHx1_ASAP7_75t_L cells that the ECO did not
move or resize, and no cell within 20 sites of them in their own row or the
rows above and below differs between the base and ECO databases of record.

.. list-table::
   :header-rows: 1

   * - Flop (SI pin)
     - Origin (um), orientation
     - SI pin M2 span (um)
     - Net
     - Stored M2 wire on the pin (um)
   * - ``entry[2].word_q[293]``
     - 56.430, 24.030, MX
     - 56.897 to 57.020
     - ``_014523_``
     - 56.997 to 57.000, 57.000 to 57.285
   * - ``entry[3].word_q[26]``
     - 80.352, 11.340, R0
     - 80.819 to 80.942
     - ``_015112_``
     - 80.937 to 80.940, 80.940 to 81.225
   * - ``word_last_low[236]``
     - 192.078, 136.890, MX
     - 192.545 to 192.668
     - ``_003282_``
     - 192.645 to 192.660, 192.660 to 192.861

Cause
-----

The SDFH flops draw their D, SI and SE pins in M2, and the router reaches
them along M2 from a via at an M3 track inside the pin. In each failing case
the base route stored that access wire in two pieces, cut at 57.000, 80.940
and 192.660 um. These are the left edges of the router's worker tiles in its
second repair iteration (tiles of 7 global cells of 0.57 um, shifted by 5
cells, so 3.99k - 2.85 um). The cut lies on the pin, and the pin's only
access points (M3 tracks at 56.997, 80.937 and 192.645 um) lie just left of
it. A fresh route never reads its own cuts back. The ECO keeps these nets'
wires, and when a repair worker whose tile starts at the cut has work (a
violation near the rerouted nets), it finds the pin through the cut end,
finds none of the pin's access points inside its tile, and stops.

The cause is therefore in the stored wires, not in the placement. The
neighbouring ECO cells only decide which tiles the router works on, so
placement padding, one-site gaps or edge spacing would not remove it.

Fix
---

Before routing, the ECO decodes the wire of every net that keeps its wires
and that connects to a pin drawn above M1. A point where two segments of one
layer meet without a via is a cut. When a cut lies on such a pin on the
pin's own layer, the net loses its wires and is routed whole, which removes
the cut (``FLW-0956``). The retry stays as a guard. It now reads only the
log of its own attempt, logs each retry as a miss of the round
(``FLW-0952``), and closes each round with a line of this form for the
run record (not yet produced by a routed round)::

    [INFO FLW-0955] eco round 1: detailed route attempts 1

The ECO also marks the spare cells (``spare_*``) dont_touch and stops with an
error if one of them changed master, position, orientation or placement
status (FIRM), so detailed placement and repair leave them as placed.

Results
-------

The first round's steps of ``flow/eco.tcl`` up to detailed route were run on
a copy of the base database of record (4 threads), with the new check in
place. Repair and placement gave the record's selection exactly (1006 nets of
changed cells, 9039 neighbours) plus the cut nets::

    [INFO FLW-0956] 49 nets with a wire cut on one of their pins rerouted
    [INFO FLW-0951] 1006 nets of changed cells and 9088 of their neighbours rerouted, 2 cells swapped in place

The same check was then run over every net on the base database of record
and on the database that the round hands to the router.

.. list-table::
   :header-rows: 1

   * - Database
     - Pins with a stored wire cut on them
     - Of them, on the ECO's kept nets
   * - Base database of record (before the ECO)
     - 60 (30 SI, 23 SE, 7 D, all SDFHx1, all on a tile edge of the first
       or second repair iteration)
     - 49, among them the three pins of the record's stops
   * - First round, before detailed route, with the fix
     - 0
     - 0

The whole first round was then run with the fix on the same copy of the
base database of record (``flow/eco.tcl`` at commit f58bf60, 4 threads,
``5_4_eco_fixtest.log``). It routed at its first attempt, where the record's
round needed three::

    [INFO FLW-0956] 49 nets with a wire cut on one of their pins rerouted
    [INFO FLW-0951] 1006 nets of changed cells and 9088 of their neighbours rerouted, 2 cells swapped in place
    [INFO DRT-0267] cpu time = 01:22:21, elapsed time = 00:21:32, memory = 16888.71 (MB), peak = 17702.92 (MB)
    [INFO FLW-0955] eco round 1: detailed route attempts 1

.. list-table::
   :header-rows: 1

   * - First ECO round on the release 1.1 base database
     - Detailed route attempts
     - Round time
   * - Release 1.1 run of record (8 threads)
     - 3
     - 63 min
   * - With the fix (4 threads)
     - 1
     - 33 min

The second round was not run on this copy. The release 1.2 run of record
shows both rounds at their first attempt (*Release 1.2 run of record*). The router's own ``pin_access`` was not
run apart from these detailed routes, because their pin access step already
passed. Whether the rerouting of neighbours' nets (``FLW-0951``) is still
needed was not tested.
