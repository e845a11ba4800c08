Whole run of 52c849d
====================

This run carries the leaf buffers moved to their registers, the global-route
slew repair with a fanout bound of 64 and its second pass after the hold
buffers, and the legalizer's longer reach after the clock-tree repairs. The
CXL pin channel keeps its rows (runs/global_route_channel_without_rows.rst).
The flow ran with ``make`` in a tree of its own whose flow files are those of
commit 52c849d: synthesis in the working checkout at ``FLOW_THREADS=12``, the
floorplan to global routing at 7 threads (beside other trials), detailed
routing at 8, and from the ECO on at 12 in the working checkout, whose build
link then pointed at that tree's build folder. After the GDS,
``signoff run --record``, ``make views`` and the project's scripts ran side
by side on the final database.

Stages
------

================ ======== ========== =========== ============ ================================
Stage            Cells    Time (s)   WNS (ps)    TNS (ps)     Note
================ ======== ========== =========== ============ ================================
Synthesis        103,442  131                                 24,612 flops, 14,331.2 um2
Floorplan        103,442  108                                 start utilization 52.04%
Power grid       103,442  18
Global place     103,548  217
Placement        112,444  147        -8.8        -87.2
Scan             112,440  34         -14.3       -555.6       16 chains
Clock tree       139,495  460        -10.9       -179.0       187 leaf buffers moved
Global route     145,978  1,657      -41.7       -1,750.3     0 overflow on all three routes
Detailed route   145,978  8,327                               372 violations, 20 rounds
ECO              145,978  438        -43.0       -942.7       63 threshold swaps
Final            339,498  198        -43.0       -942.7       decaps and fillers
================ ======== ========== =========== ============ ================================

The timing columns are the flow's own: placement parasitics up to the clock
tree, global-route parasitics at global routing, extraction from the ECO on.

Clock tree
----------

187 leaf buffers stood more than 10 um from the middle of their registers and
moved there. Hold repair ended at its 5 ps margin on the second pass, and the
stage at -10.9 ps setup and +0.9 ps hold on placement parasitics.

Global route
------------

The first route had no overflow. Repair on its parasitics found 888 slew, 19
fanout (bound 64) and 2 capacitance violations and inserted 1,919 buffers in
802 nets; hold repair inserted 4,157 buffers. After the second route the new
slew repair found 154 pins over their limit inside the 20% margin and
inserted 310 buffers, and the third route had no overflow either. Setup on
the route was -41.7 ps and hold -35.1 ps.

Detailed route
--------------

Violations after each of the 21 passes (``detailed_route.log``):

.. code-block:: text

   52c849d  63266 17214 15061 4206 3012 2581 2204 1991 1903 1591 1114 895 691 569 472 380 372 2081 712 508 372
   7b02a57  65687 17905 15993 4561 3418 2743 2639 2129 1813 1510 1129 888 854 745 725 603 494 1372 698 634 519

It took 2 h 19 min at 8 threads, with a peak of 24.0 GB; its 18th round ran
18.5 min, mostly on one thread. All 372 violations lie at x 0 to 20 um, y 220
to 280 um, in the channel between the west edge and the even inbound macro
(282 at y 260 to 280, 74 at y 240 to 260, 16 at y 220 to 240): 171
end-of-line keep-out, 71 shorts, 46 metal spacing, 44 end-of-line spacing, 28
cut spacing and 12 recheck markers. On the global-route database that channel
(x < 22.16 um, y > 228.6 um) holds 5,408 cells, 2,307 of them hold buffers,
over 69% of its area.

.. image:: detailed_route_leaf_buffers.png

ECO and timing after extraction
-------------------------------

Setup before the ECO was -43.0 ps and hold -35.7 ps; the ECO swapped 63 cells
and left the worst setup path as it was. That path runs from
``tracker.general_room_q[2]`` to ``arbiter.replay_header[25]`` through 17
stages, ending in an OR3x1 that drives 10.8 fF at 130.1 ps of slew.

Input-port hold buffers
-----------------------

The channel's cells are mostly the CXL input ports' hold buffers. On this
run's clock-tree database, with placement parasitics, the path from
``cxl_h2d_data_data[116]`` to ``ingress.h2d_data_port_data_q[116]`` holds five
hold buffers and the input buffer, and has +35.8 ps of hold slack at FF and
+117.3 ps at SS: the register's clock arrives 39.5 ps (FF) after the
reference register that the port delays count from, but the five buffers add
72 ps there. Two probes on the scan database of this run, clock-tree stage
only, at 7 threads:

============================================== ============= =================
Probe                                           Channel cells Hold buffers there
============================================== ============= =================
this run                                        4,964         2,032
leaf buffers of 41 leaves with at least half    5,225         2,291
input port registers fed one level higher
constraints read again after the gate delays,   4,911         1,985
so that the reference register is chosen on
the final tree
============================================== ============= =================

.. image:: clock_tree_constraints_read_again.png

The picture is the clock-tree database of the second probe (constraints read
again). The first probe's database was overwritten by the second in the same
build folder, so it has no picture.

Neither thins the channel. Why the repair gives these paths several times
the delay that their hold check asks for on this database was not known at
this run; the trial in runs/hold_cell_trial.rst found the requirement itself
large (about 47 ps at FF per port) and one BUFx2 of overshoot.

Sign-off
--------

``signoff run --record`` (signoff 1.6d, 39 min) ended in SIGNOFF FAIL with 22
checks passed and 6 not applicable. ``runs/signoff.csv`` holds its figures.
The clocks check passed every item of its own (clock-pin slew 58.549 ps at TT
against 60, port skew 27.3 ps at SS against 58.8) and failed only because the
pending row ``dcoh:clocks`` had nothing left to cover; that row is removed.
``signoff run --only clocks`` on the same final database, with the row
removed, passed 16 of 16 items (36.5 min).

=============== ================================== ==================================
Check           7b02a57                            52c849d
=============== ================================== ==================================
rtl             pass                               pass (6 of 6)
clocks          clock-pin slew 268.46 ps at TT     pass on its own items; 58.549 ps
                on 26 pins                         
lvs             64 shorts in the west channel      46 shorts
drc             west channel (M4, M5, V4, V5)      west channel (M4 to M6, V4 to V6)
routing         519 (west channel)                 372 (west channel)
setup at SS     -28.0 ps, 46 endpoints             -43.0 ps, 78 endpoints
hold at FF      -76.7 ps, 72 endpoints             -35.7 ps, 56 endpoints
slew at SS      314 pins, worst 0.54 ns            77 pins, worst 0.60 ns
power           108.72 mW                          108.5 mW
ir              1.03% VDD, 1.25% VSS               1.01% VDD, 1.09% VSS
=============== ================================== ==================================

ir, equiv, gatesim, bench, mutants, coverage, crossings, corners, parasitics,
macros, grid, placement, structure, size, sdc, constrained, exceptions and
goals pass.

The hold misses are now at the scan inputs of the ``bi_addr`` port registers,
launched by ``device.request_addr_q``: the gated ``engine.bi_clk`` stands at
x 110.7 um, between its two groups of registers at x 71 to 73 and 131 to 149
um, and its first buffer drives 37.3 fF to the four leaf buffers that now
stand beside those groups, so the registers are clocked about 74 ps after the
launching ones at FF. The leaf wire is short now; the long one moved up a
level.

Project scripts
---------------

The trunk layer rule counts 318 nets with 522.70 um off M6 and M7. Padding
and reserved tracks count 0. Clock skew is 228.4 ps over flops and SRAM clock
pins and 89.6 ps over flops (117.1 ps on 7b02a57; target 80 ps), the
port-register spread 26.7 ps (25 ps), SLVT 1.32%. Scan shift passes 16 of 16
chains, the four-state simulation has no unknown control output, and every
failing case fails.

What this run decided
---------------------

- Moving leaf buffers to their registers clears the clock-pin slew and cuts
  the flop skew from 117.1 to 89.6 ps, but a clock gate between two far
  groups of registers still clocks them late: such a gate needs a copy per
  group.
- The slew repair after the hold buffers takes the slew misses from 314 pins
  to 77.
- The west channel keeps its crowding with its rows, and loses it only to
  overflow without them; the input-port hold buffers have to become fewer
  (the repair gives those paths far more delay than their check asks for).
- Setup got worse (-43.0 ps): the ECO's threshold swaps do not touch the
  worst path, which needs sizing.
