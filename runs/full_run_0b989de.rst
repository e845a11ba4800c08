Run of 0b989de: the repairs of the tracker, bias writes, flips and write-back acknowledgement
=============================================================================================

Commit 0b989de changes the RTL in six places: the conflict tracker's stop
registers and flip waiters, the completion of bias writes, the order of a
host access to a device-bias page against its flip, flip lines complete at
their MemRdFwd with the flip-end order of device waiters against host
accesses, and the WRITE_LINE acknowledgement. It also changes the abstract's
keep-out and the shift constraints. Every stage had to be built again, so
the run is a clean clone of 0b989de beside the folder of the locked limits,
``FLOW_THREADS=10 SIGNOFF_FLAGS=--record make signoff`` from 22:43 UTC.
The detailed route ended with no violation after 12 passes at 02:30 UTC.
The ECO's two passes ended at 02:51 UTC with setup and hold at +2.9 ps in
their sessions. When this record was written the final stage was running,
and GDS, sign-off, the views and the project's scripts had not started.
Two runs before it were stopped: a clean clone of ccc3050 failed at once in
synthesis, where Yosys's SystemVerilog frontend refused the flip-end replay
vectors of the tracker, used before their declaration (fixed in 9b830ab), and
the run of 9b830ab was stopped in its clock-tree stage once the item that
0b989de mends (the flip-end order of device waiters) had a fix.

.. image:: global_route_0b989de.png

.. image:: detailed_route_0b989de.png

The pictures are the last global route and the detailed route, drawn by
``flow/image.tcl``.

Stages
------

================ ======== ========== =========== ==========================================
Stage            Cells    Time (s)   WNS (ps)    Note
================ ======== ========== =========== ==========================================
Synthesis        105,854  289                    103,580 on 5516f78; 24,821 flops
Floorplan        105,854  259                    starting utilization 0.5261 (0.5205)
Place            115,000  392        -6.0
Clock tree       136,587  1,610      -3.4        hold +1.5 ps (133,739 cells and -6.4 ps
                                                 on 5516f78)
Global route     145,648  3,883      +0.2        hold +8.0 ps, no pin over the slew limit,
                                                 0 overflow, 81 trunk nets routed again,
                                                 0 left off M6 and M7 on the route
Detailed route   145,648  6,347                  0 violations after 12 passes (62,547,
                                                 12,345, 9,689, 777, 332, 150, 52, 16, 1,
                                                 1, 1, 0); 5516f78: 0 after 9 passes in
                                                 3,559 s
ECO              145,648             +2.9        first pass -24.5 to +2.9 ps setup, 436
                                                 threshold swaps, hold +2.9 ps; second
                                                 pass (fast corner's port reference
                                                 ``device.device_write_data[169]``) found
                                                 nothing under 2.0 ps, 0 swaps; SLVT 1.49%
================ ======== ========== =========== ==========================================

The floorplan, clock-tree and global-route stages ran beside bench, coverage,
mutant and CI runs of up to four threads each, so their times are longer than
on 5516f78 (clock tree 778 s there). The global route's setup repair took
2,013 s of the stage, from -151.6 ps on the first route.

The die is the one fixed at RTL freeze, so the larger netlist starts at
0.5261 against the specification's 52% (tolerance 0.005 in the floorplan
check). That miss stands in ``signoff/pending`` as ``start_utilization``.

What was not run
----------------

The final stage, GDS, the sign-off command, ``make views`` and the project's
scripts (rules, targets, four-state simulation, scan shift and their failing
cases) have not run on 0b989de, so this run gives no sign-off, timing after
extraction, clock skew, IR drop, power, DRC or LVS figure. The shift-mode hold
of ``scan_out[15]`` and the abstract's outline on the final database are
therefore not read. The stage databases to the ECO stand in
``build/dcoh`` of the run's build folder, and ``make`` rebuilds only from the
first stage whose inputs changed.
