Run of 45320b0: the flip-end repairs
====================================

Commit 45320b0 changes the end of a host-to-device flip in the RTL: only a
host header of a waiting device read's line stops in the flip-end hold, a
flip to device is sealed once fewer than 8 lines are left to request, and the
hold lasts until the waiting device reads have entries, with host headers
leaving two general entries free while they wait. Every stage had to be built
again, so the run is a clean clone of 45320b0 beside the folder of the locked
limits, ``FLOW_THREADS=10 SIGNOFF_FLAGS=--record make signoff`` from
16:20 UTC, beside bench, mutant and CI runs of four threads each. The clock
tree stage is the one of 0b989de, with no split of long gated leaves, so the
clock-pin slew miss of that run may come back.

.. image:: global_route_45320b0.png

The picture is the last global route, drawn by ``flow/image.tcl``.

This record is written while the run goes on. It holds the stages done when
it was written, and no sign-off figure yet.

Stages
------

================ ======== ========== =========== ==========================================
Stage            Cells    Time (s)   WNS (ps)    Note
================ ======== ========== =========== ==========================================
Synthesis        106,804  418                    105,854 on 0b989de; 24,857 flops
Floorplan        106,804  283                    starting utilization 52.88% (52.61% on
                                                 0b989de)
Power grid       106,804  31
Global place     106,910  562
Place            115,959  480        -8.7
Scan             115,959  83         -14.0       33 dead cells removed
Clock tree       138,302  1,735      -1.9        hold +0.3 ps; 25,057 flops with the
                                                 tree's own; 199 clock gates, 9 copies
Global route     146,712  4,268      +0.7        hold +8.0 ps, no pin over the slew limit,
                                                 0 overflow before and after 3 repair
                                                 rounds, 78 trunk nets routed again, 0 left
                                                 off M6 and M7 on the route
================ ======== ========== =========== ==========================================

The synthesized block grew by 950 cells over 0b989de with the seal, the
waiter-line compare of the tracker and the wider room counts. The die is the
one fixed at RTL freeze, so the starting utilization rises to 52.88% against
the specification's 52% (tolerance 0.005 in the floorplan check). That miss
stands in ``signoff/pending`` as ``start_utilization``.

Stopped
-------

Detailed route reached its 16th pass with violations after each pass of
67,669, 14,988, 12,567, 1,671, 696, 345, 115, 94, 55, 52, 35, 29, 28, 28, 4
and 4, and 3 at the end of that pass (0b989de: 0 after 12 passes). The
machine's session ended during the pass. The run was then stopped for good,
because commit 22824f3 changes the RTL of the flip walker, engine, tracker
and memory port, so this layout no longer describes the design.

Not run: the end of the detailed route, ECO, final stage, GDS, the sign-off
run, the project's scripts and the views.
