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
The detailed route ended with no violation after 12 passes at 02:30 UTC, and
the session ended while the ECO's last extraction ran. The next session went
on in the same build folder from a clean clone of 820136d, whose commits after
0b989de change no stage input, so ``make`` took every stage to the detailed
route as up to date and built the ECO, final stage and GDS again from 03:38
UTC (``FLOW_THREADS=10 make gds``). Then the whole sign-off run
(``signoff run signoff/dcoh.toml --out build/signoff/dcoh --record``) and the
project's scripts ran side by side from 04:15 UTC, and ``make views`` after
sign-off, on its parasitics.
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
ECO              145,648  1,730      +2.9        first pass -24.5 to +2.9 ps setup, 436
                                                 threshold swaps, hold +2.9 ps; second
                                                 pass (fast corner's port reference
                                                 ``device.device_write_data[169]``) found
                                                 nothing under 2.0 ps, 0 swaps; SLVT 1.49%
Final            340,839  464        +2.9        fill; hold -1.7 ps in its own session
                                                 (both corners, slow corner's port
                                                 reference), not sign-off's view
GDS                       45                     215,772,650 bytes
================ ======== ========== =========== ==========================================

The floorplan, clock-tree and global-route stages ran beside bench, coverage,
mutant and CI runs of up to four threads each, so their times are longer than
on 5516f78 (clock tree 778 s there). The global route's setup repair took
2,013 s of the stage, from -151.6 ps on the first route. The ECO ran twice
with the same figures, once at the end of the first session (cut off in its
last extraction) and once in the second.

The die is the one fixed at RTL freeze, so the larger netlist starts at
0.5261 against the specification's 52% (tolerance 0.005 in the floorplan
check). That miss stands in ``signoff/pending`` as ``start_utilization``.

Sign-off
--------

**SIGNOFF FAIL**: 27 checks passed, clocks failed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The lock check
passed (2 of 2). The run took 5,896 s, of which the exceptions check took
about 2,700 s, beside the project's scripts and later a CI run of six threads.
``runs/signoff.csv`` holds its figures (checkout 820136d).

The clocks check failed two items, ``slew/func/TT`` and ``slew/shift/TT``:
67.688 ps against 60 at ``engine.entry_addr[692]$_DFF_P_/CLK``, 13 of 24,822
clock pins over. All 13 hang on two gated leaf nets of the engine's entry
address registers, whose slew is set by about 90 um of M2 and M3 wire
(runs/clock_leaf_reroute_0b989de.rst, with the ECO that tried to mend them
and raised the slew). Every other item passed:

============================== =========================================================
Figure                         Value
============================== =========================================================
Setup                          +2.927 ps at SS (``tracker.offered_q[3]`` to
                               ``arbiter.replay_header[55]``); +137.9 ps at TT,
                               +199.2 ps at FF
Hold                           +2.877 ps at FF (``memory.g_beat[2].data_q[160]`` to
                               ``mem_wdata_data[160]``); +8.4 ps at TT, +17.2 ps at SS
Shift mode                     setup +4.554 ns at SS, hold +2.877 ps at FF;
                               ``scan_out[15]`` hold +81.5 ps and setup +4.861 ns at FF,
                               from ``ring_out_data[6]``
Clock skew, port skew          55.2 ps; 19.8 ps at SS against 58.8 (3,130 port
                               registers of ``clk``)
Electrical                     no pin over the slew or capacitance limit; worst
                               0.3074 ns against 0.32 at SS, 19.28 fF against 23.04
Static IR drop                 1.09% on VDD, 1.09% on VSS
Power                          108.5 mW (workload run, TT)
Routing, drc, lvs              0 opens, shorts and router violations; 0 drc violations
                               (the deck on 112 of 560 windows); lvs 7 of 7
Mutants                        2 of 2 items; survivors 28, 103 and 109
============================== =========================================================

A second whole sign-off run on the same final database (sha256 prefix
aaaacf2cef5d5703), with the checkout at f6610f6, whose bench holds the new
cases and whose ``signoff/pending`` lists the slew miss under the keys of the
two items, ended **SIGNOFF OPEN** in 6,063 s: 27 checks passed, clocks open,
with the same figures in ``runs/signoff.csv``.

Project's scripts
-----------------

On the final database, one target at a time from 04:15 UTC:

- ``make rules``: padding and reserved tracks pass; the clock trunk layer
  rule misses, 344 trunk nets with 509 segments and 450.78 um off M6 and M7
  (row ``clock_trunk_layers``). ``make rules-fail`` passes.
- ``make targets``: SLVT 1.49%; core clock skew 58.3 ps over 24,610 ``clk``
  sinks against 80 (met; 81.1 ps on fd9f4cf); port-register spread 18.9 ps
  for ``clk`` and 3.1 ps for ``ring_clk`` against 25; floorplan check passes
  with ``start_utilization`` pending. ``make targets-fail`` passes.
- ``make xsim`` and ``xsim-fail``, ``make scan-shift`` (16 of 16 chains of
  1,551 to 1,552 bits) and ``scan-shift-fails``, ``make compare-latency-fail``
  and ``make stop-replay-fail`` pass.

Views
-----

``make views`` read sign-off's parasitics of all three corners and passed
every step. The read-back counted 0 obstructions over the keep-out (178.234
257.560 198.234 277.560 um), which is open in the outline and on M1 to M7,
2,774 pins in the LEF and 2,772 in each model with none only in one of them.
The views were built again after the final stage had been built again
(after the reroute of runs/clock_leaf_reroute_0b989de.rst), on a database
with the same sha256 prefix aaaacf2cef5d5703, with the same read-back.
