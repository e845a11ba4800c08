Global route with the CXL pin channel emptied (commit 410365e)
=============================================================

Commit 410365e carried three changes for the misses of the whole run of
7b02a57: the channel between the west edge and the even inbound macro lost its
rows, leaf buffers more than 10 um from their registers moved to them, and the
global-route stage repaired slew with a fanout bound of 64 and again after the
hold buffers. The flow ran with ``make`` at ``FLOW_THREADS=12`` from the
floorplan (synthesis unchanged) to the end of the global-route stage, where it
was judged and not routed further.

Clock tree
----------

Its first try stopped in the clock-tree stage: the legalizer after hold repair
found no row for 8 hold buffers that repair had put beside their port
registers in the emptied channel (DPL-0036), about 30 um from the nearest
row. The legalizer there now reaches as far as the one of the global-route
stage. On the second try the stage moved 203 leaf buffers to their registers
and ended with 140,520 cells (140,472 on 7b02a57), at -2.9 ps setup and
-7.3 ps hold on placement parasitics. The resizer reported 3,255 and 560 hold
buffers in its two passes, but the stage's cell count grew by about as much
as on 7b02a57, so that count does not show fewer hold buffers.

Global route
------------

The routes of the CXL pins beside the macro now leave the empty channel for
cells south and east of it, and the router left overflow at the channel's
mouth and over the macro's west edge:

.. code-block:: text

   first route (GRT-0096)
   M6              677365        110052           16.25%             3 /  1 / 148
   M7              672429         63658            9.47%             1 /  4 / 478
   Total          6934775       2287416           32.98%             9 /  8 / 649

   after repair, second route
   M2             1220868        493397           40.41%             3 /  0 / 26
   M3             1668955        915392           54.85%             0 /  2 / 35
   M4             1302695        410740           31.53%             1 /  0 / 60
   M5             1390333        386036           27.77%             0 /  2 / 33
   M6              677365        124030           18.31%             3 /  0 / 319
   M7              672429         66504            9.89%             0 /  6 / 502
   Total          6932645       2396099           34.56%             7 / 10 / 975

The overflow of the second route's congestion report lies at x 20 to 30 um,
y 220 to 277 um (horizontal, routes crossing east over the macro on M6) and at
x 0 to 20 um, y 210 to 220 um (vertical, routes leaving the channel south).
With overflow, repair ran on placement parasitics, the slew repair after hold
was skipped, and the stage reported setup -99.3 ps and hold -41.3 ps on the
overflowing route's parasitics. The run of 7b02a57, with cells in the
channel, had no overflow.

.. image:: global_route_channel_without_rows.png

The picture shows this global route's placement: the channel west of the
even inbound macro (top left) is empty.

Trials that followed
--------------------

Three trials followed from the same commit, each in a tree of its own at
``FLOW_THREADS=7``, synthesis unchanged:

=========================== =============== =============== ================
Trial                        First route     Second route    Setup, hold on
                             overflow        overflow        the route (ps)
=========================== =============== =============== ================
no rows in the channel       649             975             -99.3, -41.3
rows in its lower half only  still in round 12 of 30, stopped
rows kept                    0               0 (0 after the  -41.7, -35.1
                                             slew repair)
rows kept, 28 um channel     0               998             -103.5, -39.2
=========================== =============== =============== ================

With the rows kept, the slew repair after the hold buffers found 154 pins
and inserted 310 buffers, and the third route had no overflow. The channel
(x < 22.16 um, y > 228.6 um) then holds 5,408 cells, 2,307 of them hold
buffers, over 69% of its area, as on 7b02a57. The 28 um channel (both inbound
macros 8 um east) overflowed on M6 and M7 after the hold buffers, at x 0 to
10 um, y 220 to 277 um. The trial with rows in the lower half was stopped in
the extra rounds of its first route, so its overflow is not known.

.. image:: global_route_pin_channel_28.png

The picture shows the 28 um channel's global route: both inbound macros
stand 8 um further east, and the channel west of them is full of cells. No
picture was kept of the trial with rows in the lower half only (stopped in
its first route); the trial with rows kept became the whole run of 52c849d,
whose layout is in runs/full_run_52c849d.rst.

What it decided
---------------

An empty channel moves the crowding to its mouth and over the macro, and a
wider one overflowed too, so the channel keeps its rows and the whole run
takes the trial with rows kept (commit of this record). The channel's cell
density is unchanged by that, so the detailed router's misses there are
expected to stay.
