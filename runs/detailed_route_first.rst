First detailed route
====================

``flow/detailed_route.tcl`` of commit 4f9c1c6 on the global-route database of
that commit (runs/global_route_clean.rst), with ``FLOW_THREADS=8`` and up to 64
rounds. It was started by hand on a database byte-identical to the one that
``make global_route`` wrote. Pin access and track assignment took under 3 minutes.

The router did not converge in the time the run had, and it was stopped during
its seventh round after 2 hours, so no routed database was written:

====== ============ ============
Round  Violations   Time (min)
====== ============ ============
0      93,846       28.5
1      26,764       29.7
2      24,681       25.1
3      12,908       16.4
4      11,746       8.6
5      11,240       8.8
====== ============ ============

After round 5 the violations were spread over every layer:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    469      0    309      0     45      0     36      0
   EOL                256      0    360      0    281      0    113      0     37      0     18
   Metal Spacing      210      0    483      0    154      0     94      0     42      0     21
   Recheck             16      0      8      0      0      0      0      0      0      0      0
   Rect Only            0      0      0      0      0      0      0      0    129      0      3
   Short              962    112    980     30    739     20    282      7    148      9     20
   eolKeepOut        1014      0   1198      0   1735      0    630      0    215      0     55

Diagnosis
---------

- The decline slowed to 4% a round after round 3. At 9 minutes a round the
  remaining rounds would have taken hours.
- Every overflowing gcell of the global route lies in the north-west corner
  (x 0 to 40 um, y 240 to 277 um): the 20 um channel west of the inbound line
  buffers, where the west pins of ``cxl_h2d_data``, ``cxl_m2s_rwd_data`` and
  ``cxl_m2s_rwd_addr`` meet the macros' ``rdata`` and ``wdata`` pins. Where the
  router's violations lie has not been mapped yet.
- The M6 ``Rect Only`` violations (711 after round 2, 129 after round 5) are
  on the trunk layer. The trunk rule's double width is the likely source, and
  this has not been checked.

Next
----

Move the inbound data pins of the west edge south of the inbound line
buffers, or widen the macros' west channel; both change the floorplan and
need the whole flow again. Map the router's violations by region and net, and
check whether the trunk rule's wires break the M6 rectangle rule.
