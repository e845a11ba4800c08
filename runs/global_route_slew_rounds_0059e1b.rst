Slew rounds at global route, run of 0059e1b (stopped before detailed routing)
============================================================================

Stages by ``make`` in the working checkout from synthesis, floorplan to
global routing at ``FLOW_THREADS=8``. The run was stopped at the start of
detailed routing, because its last global route read hold misses that the
ECO's threshold swaps could not close. It decided commit 9ae7299 (hold
repaired once more on the last route).

An earlier start from b6a8c79 was stopped in the clock-tree stage: its new
branch-net step took the tree builder's dummy loads for tree buffers and
gave 1,484 leaf nets a second leaf buffer (``cts.log``); 0059e1b counts only
buffers that drive loads and only sequential cells, and its step found the
three registers left on branch nets, among them
``inbound_buffer.skid_a_data_q[182]``. That start wrote no database before
it was stopped, so it has no picture.

Figures
-------

From ``cts.rpt`` and ``global_route.rpt`` of the run, and from a session of
its own on a copy of the global-route database (parasitics of the last
route, all corners).

============================== ===========================================
Clock tree                     132,624 cells, 3 branch-register buffers,
                               setup +0.6 ps and hold +1.4 ps (placement)
First global route             0 overflow
Setup repair                   1,009 slew violations, 2,458 buffers
Hold repair (placement RC)     met 5.0 ps after two calls
Slew round 1 (30%)             526 slew violations, 925 buffers; its setup
                               repair removed 23 buffers by rebuffering
Slew round 2                   78 violations, 147 buffers
Slew round 3                   50 violations, 94 buffers
Last route                     138,334 cells, 0 overflow, setup -13.4 ps
                               (11 endpoints), hold -38.6 ps (16 endpoints),
                               44 pins over the slew limit
============================== ===========================================

Hold after the slew rounds
--------------------------

The hold repair had met 5 ps on every endpoint. On the last route 16
endpoints missed, nine by more than 7 ps, almost all scan inputs wired
straight from the launching register's output:

.. code-block:: text

   -38.6  engine.g_entry[13].g_general.kind[3]$_DFF_P_/SI
   -34.1  engine.dpa_q[0]$_DFF_P_/SI
   -17.5  engine.g_waiter[4].entry_q[26]$_DFF_P_/SI
   -15.2  engine.g_waiter[2].entry_q[38]$_DFF_P_/SI
   -14.0  engine.g_waiter[0].entry_q[40]$_DFF_P_/SI
   -10.8  inbound_buffer.skid_b_data_q[108]$_DFF_P_/SI

The worst path has no hold buffer left: ``device.rsp_in[17]`` (clocked at
358.6 ps at SS) drives the scan input of a register behind the
``engine.g_entry[13].decide`` gate, three gate delay buffers and two tree
levels (460.7 ps). The setup repair of the first slew round rebuffers nets
(BufferMove), and a rebuffered net loses all its buffers, hold buffers among
them. Commit 9ae7299 repairs hold once more on the last route's parasitics.

Slew on the last route
----------------------

The rounds did not converge: each route moved some nets again. The worst nets
left on the last route are short in pins and long in wire:

.. code-block:: text

   _063832_  478.65 ps  AND2x2_R  1 load   HPWL 44.7 um
   _062802_  434.94 ps  AND2x2_R  1 load   HPWL 52.1 um
   _021609_  428.38 ps  register host_write_data[4], 4 loads, HPWL 53.9 um
   _055209_  368.49 ps  INVx1_R  12 loads  HPWL 27.1 um
   inbound_buffer.odd_macro.wdata[106]  357.17 ps  NAND2x1_R  1 load

The picture is the last global route of this run
(global_route_slew_rounds_0059e1b.png).
