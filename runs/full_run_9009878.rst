Whole run of 9009878
====================

This run carries four changes against the run of 52c849d: the stop-slot pick
of the conflict tracker chosen per pool with the room bits last (5b48dd7), the
first hold repair call with HB4xp67 as its hold cell (9735659), a copy of
every clock gate whose registers lie in two groups far apart (d766e6e), and a
second setup repair on the second global route (9009878). The flow ran with
``make`` in the working checkout, from synthesis, with the floorplan to
global routing at ``FLOW_THREADS=8`` and detailed routing, the ECO, fill and
GDS at 12. Then ``signoff run --record``, ``make views`` and the project's
scripts ran side by side on the final database. The commits after 9009878 up
to this record change the bench, the Makefile and documents only.

Stages
------

================ ======== ========== =========== ============ ================================
Stage            Cells    Time (s)   WNS (ps)    TNS (ps)     Note
================ ======== ========== =========== ============ ================================
Synthesis        103,580  186                                 24,612 flops
Floorplan        103,580  173
Global place     103,686  292
Placement        112,499  182        -4.5        -9.4
Scan             112,496  42         -16.9       -81.0        16 chains
Clock tree       132,152  430        +0.6        0.0          3 gate copies, 96 leaves moved
Global route     136,248  2,546      -97.4       -494.2       0 overflow on all three routes
Detailed route   136,248  2,169                               0 violations after 8 rounds
ECO              136,248  410        -138.6      -3,914.9     3 threshold swaps
Final            329,090  188        -138.6      -3,914.9     decaps and fillers
================ ======== ========== =========== ============ ================================

The timing columns are the flow's own: placement parasitics up to the clock
tree, global-route parasitics at global routing, extraction from the ECO on.
Against 52c849d the clock tree has 7,343 cells fewer and the global route
9,730 fewer.

Clock tree
----------

Three gates got a copy: ``engine.bi_gate`` (21 of 47 registers, gap 66.2 um),
``outbound_buffer.skid_a_gate`` (6 of 262) and ``outbound_buffer.skid_b_gate``
(3 of 259). The first hold repair call reached the 5 ps margin with 9,127
HB4xp67 and no BUFx2; the run of 52c849d had 16,600 BUFx2 there. The path
from ``cxl_h2d_data_data[116]`` to its port register now holds one hold cell
instead of five. The channel west of the even inbound macro (x < 20 um,
y > 220 um):

============================ ========= ============ =========
Database                     Cells     Hold cells   Area used
============================ ========= ============ =========
Clock tree, 52c849d          5,598     2,434        71%
Clock tree, this run         3,846     773          60%
Global route, this run       4,190     973          64%
============================ ========= ============ =========

Global route
------------

Setup repair on the first route reached +0.5 ps; hold repair then inserted
1,429 cells (4,157 on 52c849d). After the second route the slew repair
inserted 195 buffers and the new setup repair reached +0.1 ps, and the third
route had no overflow. On the third route 29 endpoints missed setup, worst
-97.4 ps at ``bias.g_way[2].data_macro.macro/wd_in[20]``, whose path passes
three hold cells; the last of them drives 18.7 fF to the macro pin at 443 ps
of slew. The rest are ``inbound_buffer.beat_odd_q[2]`` to the memory beat
registers (-35 ps and better) and ``dev_rsp_data``. Hold on the route was
-9.2 ps.

.. image:: global_route_hold_cell.png

Detailed route
--------------

Violations after each pass (``detailed_route.log``):

.. code-block:: text

   9009878  54522 10410 8582 443 28 5 5 0
   52c849d  63266 17214 15061 4206 3012 2581 2204 1991 1903 1591 1114 895 691 569 472 380 372 2081 712 508 372

The router stopped after 8 passes with no violation, in 34 min at 12
threads with a peak of 24.0 GB.

.. image:: detailed_route_hold_cell.png

ECO and timing after extraction
-------------------------------

Setup before the ECO was -138.6 ps and hold -10.4 ps. On the ECO's global
route of the routed placement 24 endpoints missed setup, and 5 threshold
swaps cleared them there (+1.3 ps); 3 of the swaps were applied and 2 left
out (``eco.rpt``). After extraction the worst path is unchanged. The worst setup path is the global route's worst: the hold cell
``hold25384`` drives 21.4 fF to ``wd_in[20]`` at 508 ps of slew with 302 ps
of delay at SS. The hold misses are scan paths into
``inbound_buffer.skid_b_data_q`` from ``host_write_data``.

Sign-off
--------

``signoff run --record`` (signoff 1.6d) ended in SIGNOFF FAIL with 22 checks
passed and 6 not applicable. routing, drc and lvs failed only on their
pending rows, which had nothing left to cover; the rows are removed.

=============== ================================== ==================================
Check           52c849d                            9009878
=============== ================================== ==================================
routing         372 (west channel)                 0
lvs             46 shorts                          pass on its own items
drc             west channel (M4 to M6, V4 to V6)  pass on its own items
clocks          pass on its own items              clock-pin slew 106.66 ps at TT on
                                                   2 pins
setup at SS     -43.0 ps, 78 endpoints             -138.6 ps, 147 endpoints
hold at FF      -35.7 ps, 56 endpoints             -10.4 ps, 22 endpoints
slew at SS      77 pins, worst 0.60 ns             155 pins, worst 0.52 ns
capacitance     none over                          1 pin, 23.2 fF against 23.04
power           108.5 mW                           107.2 mW
ir              1.01% VDD, 1.09% VSS               1.06% VDD, 1.11% VSS
=============== ================================== ==================================

The worst of the two clock pins over the slew limit is
``inbound_buffer.skid_a_data_q[182]``, which hangs on the level-2 net
``clknet_2_3_0_inbound_buffer.skid_a_clk`` beside 11 leaf buffers, over x 49
to 95 um; why the tree builder left a register on that net has not been
examined. The slew
misses lie on long nets: 26 pins of one BUFx16f net of 27 loads, flop outputs
of 5 loads, AO21x1 outputs and hold cells.

Project scripts
---------------

The trunk layer rule counts 299 nets with 411.93 um off M6 and M7 (522.70 um
on 52c849d). Padding and reserved tracks count 0. Clock skew is 164.0 ps over
flops and SRAM clock pins and 92.3 ps over flops (target 80 ps), the
port-register spread 30.4 ps (25 ps), SLVT 1.43%. Scan shift passes 16 of 16
chains, the four-state simulation has no unknown control output, and every
failing case of that run's list fails; ``make stop-replay-fail`` ran apart
from it and failed on its case as it should.

What this run decided
---------------------

- With one hold cell per input port the west channel no longer stops the
  router: 0 violations in 8 passes, and routing, drc and lvs pass.
- The copy of ``engine.bi_gate`` removes the ``bi_addr`` hold misses: an
  OpenSTA run on ``final.spef`` with the FF libraries alone lists 23
  endpoints under zero, none of them a ``bi_addr`` register (sign-off counts
  22 on its own extraction).
- The tracker's stop pick is off the worst paths.
- A hold cell that drives a long wire makes the worst setup path and slew
  misses, so a hold cell whose output net spans more than 10 um becomes a
  BUFx2 (721cb2b, whole run in its own record).
