Global route of record
======================

The clock tree database of *Clock trees built by the flow* (RTL of commit
95a7c14) was routed globally with ``make -f flow/flow.mk grt FLOW_CORES=8``,
with a capacity margin of 0.10 on M2 to M7. The router cleared its overflow
in the first of its extra iterations and took 24 s of the stage's 15
minutes. The rest went to pin access and to repair with global-route
parasitics.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              968873        270953           27.97%             0 /  0 /  0
   M3             1321633        444207           33.61%             0 /  0 /  0
   M4              973285        176391           18.12%             0 /  0 /  0
   M5             1066687        163622           15.34%             0 /  0 /  0
   M6              896358        215508           24.04%             0 /  0 /  0
   M7              906966          2201            0.24%             0 /  0 /  0
   Total          6133802       1272882           20.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 879498 um

Repair after global route resized 39 cells, added 3 buffers for setup and 81
for slew and capacitance, and 585 hold buffers. Slack with global-route
parasitics (``make -f flow/flow.mk stage-report STAGE=5_1_grt``), 79,406
cells::

    group         setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    core_a              0.4          0.0        0       10.0          0.0        0
    core_b           1958.9          0.0        0       16.1          0.0        0
    fabric              3.7          0.0        0        9.5          0.0        0
    ring             4957.0          0.0        0       10.2          0.0        0

Staging field (DR-15)
---------------------

Over the SRAM field M1 to M4 are blocked, and the west-to-east traffic
crosses on M6. ``global_route_m6.png`` maps the M6 demand of each 0.57 um
gcell from the route guides (``route.guide``), each net counted once per
gcell, against the layer's nominal 8.9 tracks a gcell: white is empty, yellow
half full and red full. It is drawn by ``flow/layout_image.py --view usage``
and its figures are::

    layers M6: gcell 0.57 um, capacity 8.9 tracks a gcell
    whole die: mean 18.6%, max 101.1%
    staging field 78.3,38.9 to 197.8,122.9 um: mean 43.6%, max 101.1%, gcells over 80% 330 of 31080

The two middle macros of the field carry the most, 60 to 80% over most of
their height, as the floorplan's routing budget expected. For M5 the field's
mean is 20.6% (101 gcells over 80%), and for M4 5.6%. The nominal capacity
ignores the power straps, which the router does count, so these are ratios of
demand to tracks, not the router's own usage; the router reported no overflow
in any gcell.
