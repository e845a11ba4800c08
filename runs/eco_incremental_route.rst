ECO with buffers and an incremental route
=========================================

The flow's ECO stage swaps threshold flavours only, so the hold and slew
misses left after extraction stay. The ECO of commit 4ab24b5 repairs with
buffers and sizing on the extracted routes and then routes only what changed.
It was tried on two routed databases beside the flow; the whole run does not
use it yet.

How it works
------------

A repair session extracts the routed database (RCX), reads placement
estimates first and the extraction over them, so that untouched nets keep
extracted parasitics and changed nets get estimates. It repairs slew and load
with a 10% margin, setup (threshold swaps first, no cloning or buffer removal)
and hold with 3 ps, then legalizes only new and resized cells, with every
other cell locked, and writes the netlist changes. A second session, without
Liberty, opens an incremental global route on a fresh copy of the routed
database, makes the same changes with odb, and closes the route, which takes
the wires off every changed net and gives it guides. Kept nets lose their
guides, and the detailed router routes the nets without wires.

Routed database of 71b506b
--------------------------

=============================== =================== ======================
Figure                          Before (extracted)  After repair (estimates
                                                    on changed nets)
=============================== =================== ======================
Setup at SS                     -126.8 ps           +1.1 ps
Hold at FF                      -34.8 ps            +3.0 ps
Slew and load pins, both corners 257                74
=============================== =================== ======================

The repair added 2,596 cells (2,459 for hold, 112 for slew and load, 20 for
setup, 5 load splits), resized 68 and moved none that it did not resize. New
cells moved up to 15.5 um. The incremental global route rerouted 4,940 nets
with no overflow and left 5,348 nets to the detailed router. A hold margin of
5 ps had added 4,692 cells and left 9,531 nets.

The detailed router's first round builds its workers over the whole die and
copies every wire in each worker's box, so memory grew to 24.6 GB, about that
of the full route (22 to 24 GB). With six threads the first round took 23 min
and ended with 10,275 violations. The trial was stopped at the start of the
second round, when a whole run's detailed route needed the memory, so the
route's end, the DRT-1231 retry, the antenna check and the figures after a
new extraction are not known from this database.

Routed database of 7b02a57
--------------------------

The same scripts (commit 4ab24b5) ran at eight threads on a copy of the
routed database of the whole run of 7b02a57, beside its sign-off.

=============================== =================== ======================
Figure                          Before (extracted)  After repair (estimates
                                                    on changed nets)
=============================== =================== ======================
Setup at SS                     -69.6 ps            +0.1 ps
Hold at FF                      -76.7 ps            +3.0 ps
Slew and load pins, both corners 331                142
=============================== =================== ======================

With hold already repaired at global routing to the new margins, the repair
added only 399 cells and resized 60, and 930 nets were left to route with no
overflow in the incremental global route. The first detailed route stopped
on DRT-1231 after 3 min 42 s (pin ``outbound_buffer.line_slot_q[4]$_DFFE_PP_/SE``,
a net the ECO did not touch), at 23.6 GB. The net was reconnected inside a new
incremental global route and the router ran again: its rounds went from 112
violations to 0 in 9 min. But the database then held wires on only the routed
nets (9,437 vias in all), and the stage stopped on its own check: 147,604 nets
had no wires. The aborted route had left the kept nets without their wires in
that session, so the retry must start again from the checkpoint written
before the route (``eco_global_route.odb``) in a new session, with the
failing nets' wires removed there. That change is not made yet, and nothing
after the route (antenna check, extraction, sign-off) ran.

.. image:: eco_incremental_global_route_7b02a57.png

The picture shows the repaired database of 7b02a57 after the incremental
global route (``eco_global_route.odb``), before its detailed route.

Route sessions of their own (7b02a57)
-------------------------------------

The retry was then tried as a separate session: a route script read the
checkpoint ``eco_global_route.odb`` of 7b02a57 again, reconnected the nets of
the pins that had stopped earlier attempts inside an incremental global route,
took the guides off the kept nets and routed, at six threads. The kept nets
kept their wires this way, but each attempt stopped on other pins:

=========== =========================================== ==========================================
Attempt     Pins routed again                           Stopped on DRT-1231 at
=========== =========================================== ==========================================
2           ``outbound_buffer.line_slot_q[4]/SE``       ``memory.g_request_entry[4].entry_q[62]/SE``,
            (net12883, a scan enable net)               round 0 at 90%, 5,839 violations, 7 min
3           both pins above                             ``device.g_rsp_slot[1].data_q[176]/SI`` and
                                                        ``inbound_buffer...byte_en_q[62]/D``, round
                                                        2 after 7,119 and 1,220 violations
=========== =========================================== ==========================================

No cell that the ECO added or changed stands within 0.6 um of the cells of
the first two pins (the other two were not looked at), so those missing
access points do not come from new neighbours, and routing the stopping nets
again did not converge in three attempts. The buffer ECO therefore stays out
of the flow. The route script of these attempts was written beside the flow
and is not in the repository.
