Queue-pair flush, matcher timing before and after
=================================================

The flush adds a registered request to the matcher (``flush_pending`` and
``flush_qpn``, 7 flops), a per-queue-pair clear of ``count``, ``head`` and
``in_read``, a discard term on ``desc_valid``, and a stall term on the
lookup. The matcher's core_a paths had +0.1 ps of placed slack on commit
cd4c472, so the unit was timed before and after the change.

Set-up
------

``wmr_matcher`` with its skid, install queue, clock gate and SRAM wrappers was
synthesised twice with yosys (``read_slang``, ``synth -flatten``,
``dfflibmap``, then ``abc`` with the flow's ``abc_speed.script`` at 1066 ps
and the LVT SS libraries), once from commit 95a7c14 and once with the flush.
Flops were named after their registers before mapping. OpenSTA then timed both
netlists against a 1066.667 ps core clock with 32 ps uncertainty, inputs at
427 ps (40%), ``m_ready`` and the register port at 300 ps, and the SRAM
cells derated by 10%. The SRAM figures rest on the kit's abstract
``fakeram`` Liberty and are estimates. There is no placement and no wire
load, so the slacks are far above the placed ones and serve only for the
comparison.

Results
-------

==============================  ====================  ====================
Worst path                      Before (ps, stages)   After (ps, stages)
==============================  ====================  ====================
whole unit                      +190.8, 12            +208.0, 13
``rdd_valid`` to ``rdd_ready``  +190.8, 12            +208.0, 13
into ``count``                  +230.7, 18            +255.4, 16
into ``head``                   +234.4, 17            +295.4, 14
into ``in_read``                +302.9, 15            +315.6, 14
into ``expected_psn``           +268.1, 16            +244.8, 16
into ``desc_valid``             +464.0, 4             +379.3, 6
``m_ready`` to any              +444.4, 7             +418.1, 10
into read tracking              +444.4, 7             +463.9, 7
into QP contexts                +450.1, 7             +461.4, 7
from the flush request          none                  +653.9, 12
==============================  ====================  ====================

Cells went from 21,109 to 20,903 and flops from 4,509 to 4,516. The worst
path into ``count`` still starts at the read tracking output and passes the
PSN compare. The clear joins it at the last gate, which it shares with the
reset:

.. code-block:: text

   239.8  u_track.u_macro/rd_out[53] (fakeram_256x64)
   763.5  _33307_/Y (AND2x2)     A = ~(rst | flush_select[9])
   763.5  count[9][2]/D          slack 255.4

``expected_psn`` has no new logic, yet its worst path lost 23 ps, and the
``m_ready`` path to the install queue occupancy lost 26 ps with the same
four cells up to the lookup net. Both differences come from the mapping and
buffering of a changed netlist rather than from added stages. No path through
the flush request comes within 650 ps of the period.

Not run
-------

The block was not synthesised and placed again, so the placed core_a slack
with the flush is not known. ``wmr_ring_node`` and ``wmr_completion``, which
gain a decode and a one-hot abort, were not timed alone.
