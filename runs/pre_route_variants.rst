Variants before detailed routing
================================

We built four variants of the flow of commit 8eb831a side by side up to global
routing, each in its own tree at ``FLOW_THREADS=4``, to choose the database for
the next detailed route. All four carried the changes of commit 3925c9f (a tie
cell per load, slew repair with a 20% margin, 14 router rounds). Only the
first was routed further.

============ ================================================ ==============================
Variant      Change against commit 8eb831a                    Result
============ ================================================ ==============================
A (3925c9f)  the changes above only                           taken: no overflow on either
                                                              global route
B            A, and the west pins kept below the inbound      first global route: 1,047
             line buffers                                     overflowing edges after 30
                                                              rounds; stopped
D            B, and synthesis with early array mapping and    rtl check 6 of 6 on its
             don't-care values kept                           clock-tree database; outline
                                                              grows; stopped
E            B, and a 40 ps hold margin at global routing     stopped with B
F            A, D's synthesis, and the frozen outline forced  no overflow; start utilization
                                                              53.7%; not taken
============ ================================================ ==============================

West pins
---------

The detailed route of commit b560d01 left 1,220 of its 1,249 violations in the
20 um channel at the west edge of the inbound line buffers (x 0-20 um, y
220-280 um), where the west data pins and the macro's pin edge share the
tracks. Variant B kept the ``cxl_*`` pins below the buffers. The global router
then could not clear the channel's lower end:

.. code-block:: text

   Total          6939437       2279350           32.85%            12 /  9 / 1047

against ``31.55%  0 / 0 / 0`` for A after 11 rounds. 57 overflowing edges lie
at x 0-40 um, y 200-240 um, and the total wire grows from 1,531,978 to
1,587,557 um. The traffic in the channel is the macro's own pin edge, which the
die pins only add to. Moving the pins moves the crowding south, so the channel
itself has to grow (``line_channel``) or the macro's pin edge has to face the
core. Neither was tried in this round.

Synthesis for the rtl check
---------------------------

Variant D took the two synthesis changes of runs/rtl_check_diagnosis.rst.
``signoff run --only rtl -D stage=cts`` on its clock-tree database passed every
item (259 s):

.. code-block:: text

   pass registers 25414 of 25414 registers' next states proved equal to the RTL
   pass macros 1532 of 1532 macro inputs proved equal to the RTL
   fail pending/* nothing fails under the pending row dcoh:rtl: remove the row

The floorplan derives the die from the synthesized area at 52%, and the
additional 849 flops grew it from 198.234 x 277.560 um to 201.366 x 281.880 um,
which the RTL freeze does not allow. Variant F forced the frozen outline. Its
cells with padding then fill 53.7% of the core against 52% +- 0.5% in the
floorplan check that CI runs, so this synthesis conflicts with the frozen
outline or with the utilization target. F still routes: no overflow on either
global route, WNS -83.6 ps, TNS -4,114 ps and hold -69.0 ps on the second route
(A: -87.9 ps, -9,261 ps, -59.5 ps), 147,007 cells. The way out is in the RTL
(the constant registers), which is frozen, and the check stays open under
``dcoh:rtl``.

Tie cells and slew
------------------

On the extracted final database of commit b560d01, ``report_check_types
-max_slew`` at SS listed 1,202 pins. The largest groups:

=========================================================== ===== =========
Driver                                                      Loads Pins over
=========================================================== ===== =========
``CKINVDCx9p33``, the select of ``device.beat_head_q``      113   101
``CKINVDCx6p67``                                            84    36
``INVx13``                                                  71    34
the single ``TIELOx1`` (worst pin of the block, 1.61 ns)    20    20
``INVx1`` and ``AND3x1`` drivers                            <= 25 10-26 each
=========================================================== ===== =========

Synthesis keeps one tie cell of each kind. ``repair_tie_fanout`` after global
placement now gives every load its own tie (104 low, 4 high), and the first
repair on the global route works 20% inside the slew and load limits. It found
811 slew and 10 load violations, against 345 slew violations without the
margin, and inserted 1,405 buffers on 681 nets. The second global route ended
at WNS -87.9 ps (-183.9 ps at b560d01) and hold -59.5 ps (-58.4 ps), with no
overflow on either route.

Probes after the whole run
--------------------------

Two more variants of commit 4783487 ran to global routing after the whole run
of runs/full_run_3925c9f.rst, each changing one setting, for the next layout.

G2 repairs hold at global routing with a 40 ps margin in place of 5 ps, on the
clock-tree database of 3925c9f:

=============================== =============== ===============
Second global route             5 ps (3925c9f)  40 ps (G2)
=============================== =============== ===============
Hold buffers                    466             483
Worst hold on the route         -59.5 ps        -32.4 ps
WNS                             -87.9 ps        -81.7 ps
TNS                             -9,261 ps       -7,824 ps
Overflow, both routes           0               0
=============================== =============== ===============

The larger margin halves the hold miss on the route's estimate for 17 more
buffers, with no cost in setup or overflow. Hold repair runs on placement
parasitics, which see few of the misses, so the rest of the gap lies between
that estimate and the route.

G1 widens ``line_channel`` from 20 to 28 um, which moves both pairs of line
buffers 8 um east. The bias stack still fits in the south-east corner (192.66
of 193.91 um of the south edge). Both global routes end without overflow, at
WNS -99.9 ps and TNS -4,151 ps, but the worst hold on the route is -205.2 ps
after 227 hold buffers. That miss was not traced, and G1 was not routed in
detail, so it is not known yet whether the wider channel clears the router's
violations.

.. image:: global_route_line_channel_28.png

The picture is G1's global route. The line buffers stand 28 um from the west
edge, and the bias stack still fits between the south pair and the east edge.

No picture was kept of B, D, E or F: B, D and E were stopped before their
global route was saved, and F's build was removed after its figures were
taken. A's layout is in runs/full_run_3925c9f.rst.

Not done
--------

B, D and E were stopped during their first global route, so none of them has
timing on the route. G1 and G2 stop at global routing. F was not routed in detail, and its rtl check was not run
(D's was).
