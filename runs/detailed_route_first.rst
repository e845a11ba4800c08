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

Trial route of one round
------------------------

To have a routed database for the first look at extracted timing, the rule
scripts and a sign-off run, the router was then run by hand with one round
(``-droute_end_iter 1``, ``FLOW_THREADS=14``) on the same database. It ended
with the same 93,846 violations in 17.5 minutes, and writing its reports and
database took another 17. Its report counts 25,455 violation entries. The
final stage was run on it by hand, reading this database in place of the ECO
stage's (fill, extraction, timing at both corners), and the GDS was streamed.
None of these is a flow result: the make stages keep no record of them.

.. image:: detailed_route_first.png

=========================================== =========== ================
Figure                                      Target      Trial route
=========================================== =========== ================
Worst setup slack, extracted, SS            0           -292.4 ps
Setup TNS                                               -21.5 ns
Worst hold slack, extracted, both corners   0           -21.5 ps
Hold TNS                                                -1.5 ns
Clock latency at the registers                          135 to 337 ps
Core clock skew, flops and SRAM clock pins  80 ps       202.3 ps
Core clock skew, flops only                             113.6 ps
Port registers around their mean            25 ps       57.5 ps
SLVT share                                  35%         1.13%
Trunk nets with wire off M6 and M7          0           545 (2,953.75 um)
Padding violations                          0           0
Wires and vias on reserved tracks           0           0
=========================================== =========== ================

Timing is from the final stage's report and the skew from
``scripts/target_clock_skew.tcl`` on ``final.odb``; the rule figures are from
``make rules`` on the trial route. The extracted clock latency is about 100 ps
below the estimate of the clock-tree stage, which takes every clock wire at
M5's resistance. The router takes trunk nets off M6 and M7 near their pins and
in its repairs, since only the global router holds them to those layers.

Next
----

Move the inbound data pins of the west edge south of the inbound line
buffers, or widen the macros' west channel; both change the floorplan and
need the whole flow again. Map the router's violations by region and net, and
check whether the trunk rule's wires break the M6 rectangle rule. Hold the
trunk nets to M6 and M7 in detailed routing as well.

Sign-off run on the trial route
-------------------------------

``signoff run signoff/dcoh.toml -j 12`` on the trial route (final stage by
hand, GDS streamed) passed lock, size, placement, structure, design, grid,
bench, coverage, crossings, equiv, parasitics, corners, macros and mutants. It
failed:

- gatesim, and power and ir through the same workload: ``BENCH FAIL scan_out
  is not low in functional mode (cycle 87)`` on the final netlist, whose chains
  drive scan_out from their last register.
- slack: setup -0.292 ns at SS (617 endpoints), hold -0.021 ns at FF (661).
- electrical: 1,406 pins over the slew limit at SS, worst 1.65 ns.
- lvs: 913 shorts; drc and routing fail as a one-round route must.
- rtl: 8,253 registers' next states differ from the RTL with scan_en = 0,
  while equiv proves the final netlist equal to the synthesized one. Not yet
  diagnosed.

The run was stopped while clocks, sdc, constrained, exceptions, goals,
faults, record and levels were still to come. ``make scan-shift`` passed 16 of
16 chains on the trial route's netlist and ``make scan-shift-fails`` failed
chain 5 as it should.
