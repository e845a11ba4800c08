Global route on the frozen RTL
==============================

``make global_route`` on the clock-tree database of commit 11ad635 (RTL of
e00ebad), with ``FLOW_THREADS=8``. The first attempts of the stage are in the
record of the global route congestion.

.. image:: global_route_clean.png

The picture (``make image``) shows the stage's database.

Trunk rule
----------

With the trunk rule on its 646 nets, the router again dropped the rule of
congested clock nets and started its rounds over (GRT-0273). Two trial routes
of the 58395d8 database with the rule kept and the new layer adjustments had
restarted three times and dropped the rule of 46 and 43 nets after 20 minutes
(M2 to M5 at 15% and at 25%, M6 and M7 at none), and were stopped. The stage now takes the rule off for global routing, holds
the trunk nets to M6 and M7 as before, and puts the rule back on the same nets
before the database is written for detailed routing.

Capacity
--------

The reserved tracks are not in the M6 and M7 track patterns, and the router
counts the M6 and M7 straps as obstructions. A further adjustment of 10% took
24% off the router's M6 capacity (677,593 to 512,220), so M6 and M7 now get
none, and M2 to M5 get 15% in place of 25%.

============================================ =========== ========== ==========
Trial route, trunk rule off                  Adjustments Rounds     Overflow
============================================ =========== ========== ==========
58395d8 tree                                 0.25 / 0.1  10         2,504
58395d8 tree                                 0.25 / 0    10         660
58395d8 tree                                 0.15 / 0    10         0
11ad635 tree                                 0.15 / 0    10         583
11ad635 tree                                 0.15 / 0    30         0 (round 13)
11ad635 tree                                 0.10 / 0    30         0 (round 11)
============================================ =========== ========== ==========

Adjustments are M2 to M5, then M6 and M7.

Repair
------

The first route left no overflow. On its parasitics the worst setup slack was
-224.0 ps (TNS -25.0 ns) and the worst hold slack -95.5 ps. Repair inside an
incremental route stopped in a trial with GRT-0229 (an edge usage of 65535, a
counter run below zero), and hold repair on global-route parasitics had
inserted no buffer after 23 minutes, so setup is repaired on the route's
parasitics, hold on placement parasitics, and the design is routed again:

.. code-block:: text

   [INFO RSZ-0038] Inserted 625 buffers in 308 nets.
       final |  11 | 155 | 78 | 9 | 0 | +0.0% | 0.373 | ... | bias.g_way\[3\].tag_macro.macro/addr_in[5]
   [INFO RSZ-0046] Found 646 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 634 hold buffers.

The second route ended its 30 rounds with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1218438        444940           36.52%             1 /  0 /  5
   M3             1666781        804113           48.24%             0 /  2 / 44
   M4             1303135        406198           31.17%             2 /  0 / 31
   M5             1395762        387051           27.73%             0 /  1 / 43
   M6              677593        108979           16.08%             3 /  1 / 122
   M7              676852         65381            9.66%             1 /  6 / 613
   Total          6938561       2216662           31.95%             7 / 10 / 858

Its demand is 5.5% above the first route's for about 1,300 more cells, so the
second route is not a route of the repaired netlist alone. Its overflow has
not been located yet. On its parasitics the stage ends at -190.4 ps of setup
(TNS -14.3 ns) and -25.0 ps of hold, with 136,686 cells on 20,581.2 um2 (58.5%
of the core). The worst path leaves an inbound line-buffer macro through an
INVx1 whose net the second route made long:

.. code-block:: text

     1    0.9    7.2  239.8  645.7 v inbound_buffer.even_macro.macro/rd_out[30] (fakeram7_64x256)
     1   56.1  911.2  273.5  919.2 ^ _106780_/Y (INVx1_ASAP7_75t_R)
     1    5.8  101.0  421.7 1340.9 ^ _106782_/Y (AO21x1_ASAP7_75t_R)
   ...
                           -190.4   slack (VIOLATED)

Detailed routing was started on this database, since 858 edges are 0.01% of
the capacity, and such paths are left to the ECO stage on extracted
parasitics. The detailed route was started by hand from the stage's database
before its report was fixed (commit 4f9c1c6); ``make global_route`` on that
commit then wrote a byte-identical ``global_route.odb``.

The kit has no antenna diode cell (GRT-0246), so the stage repairs no
antennas, and the detailed-route stage counts what check_antennas finds.
