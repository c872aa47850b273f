Queue-pair flush, matcher timing before and after
=================================================

The flush adds a registered request to the matcher (``flush_pending``,
``flush_repeat`` and ``flush_qpn``, 8 flops), a clear of ``count``, ``head``
and ``in_read`` that shares the reset's gate, and a discard term on
``desc_valid``. The matcher's core_a paths had +0.1 ps of placed slack on
commit cd4c472, whose RTL is that of 95a7c14, so the unit was timed before and
after the change, and the block was then placed again.

Set-up
------

``wmr_matcher`` with its skid, install queue, clock gate and SRAM wrappers was
synthesised with yosys (``read_slang``, ``synth -flatten``, ``dfflibmap``, then
``abc`` with the flow's ``abc_speed.script`` at 1066 ps and the LVT SS
libraries), once from 95a7c14 and once from 78ec1b0. Flops were named after
their registers before mapping. OpenSTA timed both netlists against a
1066.667 ps core clock with 32 ps uncertainty, inputs at 427 ps (40%),
``m_ready`` and the register port at 300 ps, and the SRAM cells derated by
10%. The SRAM figures rest on the kit's abstract ``fakeram`` Liberty and are
estimates. There is no placement and no wire load, so the slacks lie far above
the placed ones and serve only for the comparison.

Results
-------

==============================  ====================  ====================
Worst path                      Before (ps, stages)   After (ps, stages)
==============================  ====================  ====================
whole unit                      +190.8, 12            +158.0, 14
``rdd_valid`` to ``rdd_ready``  +190.8, 12            +158.0, 14
into ``count``                  +230.7, 18            +269.5, 15
into ``head``                   +234.4, 17            +273.5, 15
into ``in_read``                +302.9, 15            +282.6, 15
into ``expected_psn``           +268.1, 16            +247.9, 16
into ``desc_valid``             +464.0, 4             +346.4, 7
``m_ready`` to any              +444.4, 7             +442.8, 7
into read tracking              +444.4, 7             +442.8, 7
into QP contexts                +450.1, 7             +447.0, 7
from the flush request          none                  +768.1, 7
==============================  ====================  ====================

Cells went from 21,109 to 20,959 and flops from 4,509 to 4,517. The worst
path lost 32.8 ps, but no flush flop lies in its fan-in, nor in that of
``expected_psn`` or of either SRAM's pins:

.. code-block:: text

   rdd_ready       fan-in startpoints   211, of them flush flops 0
   expected_psn    fan-in startpoints  1718, of them flush flops 0
   read tracking   fan-in startpoints   437, of them flush flops 0
   count           fan-in startpoints   352, of them flush flops 8

The cone of ``rdd_ready`` is the same RTL in every netlist that was made while
the flush took shape, and its slack was +190.8, +208.0, +217.2 and +158.0 ps.
A change of some 60 ps on an unchanged cone comes from mapping and buffering
the flat netlist, so the unit comparison cannot resolve tens of picoseconds.
The structure can be read exactly. The clear of ``count`` joins the path from
the read-tracking output at the last gate, which it shares with the reset:

.. code-block:: text

   239.8  u_track.u_macro/rd_out[61] (fakeram_256x64)
   749.3  _33396_/Y (AND2x2)     A = ~(rst | flush_select[34])
   749.3  count[34][2]/D         slack 269.5

The first version of the flush held off the lookup of a first beat in the
cycle of the clear, as a forced EPSN read does. That term sat in ``s1_ready``
after ``m_ready``, and its netlists lost 26 and 30 ps from ``m_ready`` to the
install queue occupancy. The flush now clears its queue pair in two successive
cycles instead, which leaves the stall and the lookup as they were, and the
``m_ready`` paths are back within 2 ps.

Placed block
------------

``make -f flow/flow.mk place`` was then run on 78ec1b0 with three cores, with
the floorplan and flow settings of cd4c472. Synthesis gave 71,384 cells, and
placement reached 52% utilisation with every floorplan check passed (55 of
55). Slack is the period less the minimum period in ``3_detailed_place.rpt``,
at SS with ideal clocks in ``func_200g``:

.. code-block:: text

   worst slack max 13.71
   core_a period_min = 1052.96 fmax = 949.70
   fabric period_min = 948.77 fmax = 1053.99

=========  ==================  ==================
Clock      cd4c472             78ec1b0 (flush)
=========  ==================  ==================
core_a     +0.1 ps             +13.7 ps
fabric     +48.8 ps            +51.2 ps
=========  ==================  ==================

TNS is 0 on every clock. The worst core_a path is still ``rdd_valid`` to
``u_matcher.rdd_ready``, whose cone holds no flush logic. Placed slack swings
by tens of picoseconds between placements (see *Floorplan rework for
routability*), so the gain is not credited to the flush.

Not run
-------

``wmr_ring_node`` and ``wmr_completion``, which gain a decode and a one-hot
abort, were not timed alone. The clock tree, hold repair and routing were not
run on the new placement.
