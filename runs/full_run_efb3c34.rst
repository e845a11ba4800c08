Run of efb3c34: ports timed against the slow corner's own reference
===================================================================

Commit efb3c34 gives both global-route sessions and the ECO the port
reference register that sign-off takes at SS (``flow/port_reference.tcl``;
the cause is in runs/full_run_4f291d0.rst). The build is the clone of the run
of 4f291d0, ``git pull`` to efb3c34, then ``FLOW_THREADS=10
SIGNOFF_FLAGS=--record make signoff`` from 00:21 UTC: synthesis to the clock
tree were up to date by their input hashes (their inputs are the same at
4f291d0 and efb3c34), and the global route, detailed route, ECO, fill and GDS
ran again, then the whole ``signoff run --record`` (signoff 1.6d), ``make
views`` and the project's scripts with their failing cases. A clean clone of
efb3c34 would rebuild the same stages from synthesis on.

Stages from the global route on
-------------------------------

================ ======== ========== =========== ==========================================
Stage            Cells    Time (s)   WNS (ps)    Note
================ ======== ========== =========== ==========================================
Clock tree       133,739  563        -6.4        as in runs/full_run_4f291d0.rst
Global route     140,222  2,917      +0.4        hold +5.0 ps, 7 pins over the slew limit
                                                 on the route, 0 overflow, 73 trunk nets
                                                 routed again, 0 left off M6 and M7 on
                                                 the route; 13,530 hold cells
Detailed route   140,222  3,518                  0 violations after 15 passes
ECO              140,222  424        +2.8        386 threshold swaps; hold -0.0 ps
Final            333,057  234        +2.9        decaps and fillers; hold -6.9 ps in
                                                 its session (below)
================ ======== ========== =========== ==========================================

The global route took 2,917 s against 2,136 s on 4f291d0, partly because
the continuous-integration run of efb3c34 shared the machine for 18 minutes
(four threads). Its setup repair now sees the input paths from
``mem_wdata_ready`` as sign-off does; the worst path on the route is
``device.rsp_fetch_q[0]`` (+0.4 ps).

.. image:: global_route_efb3c34.png

Detailed route and ECO
----------------------

.. code-block:: text

   efb3c34  66688 14830 11731 1675 548 396 238 174 99 28 22 22 1 1 0
   4f291d0  65423 13074 10698 877 148 77 30 30 0

The router needed 15 passes (55.6 min at 10 threads) against 9 on 4f291d0.

.. image:: detailed_route_efb3c34.png

The ECO session, with the slow corner's port reference
(``engine.flip_pick_q[13]``), read -25.0 ps of setup and -5.7 ps of hold
before its swaps. Its slew pass found one driver of 7 pins over the limit at
SS, swapped it twice and left the 7 pins over. Setup went to +2.8 ps in two
rounds; hold rounds reached -2.6 ps with 3 paths left that had no cell to
slow, and the capturing-register pass took those to -0.003 ps
(``engine.entry_addr[726]``, scan input). After that pass the session's timer
read -1069.8 ps of setup, the glitch that the stage's comment describes; the
stage's report, from a new session on the applied database, reads +2.8 ps.
The final stage's own session, which keeps the constraints' two-corner
reference, reads -6.9 ps of hold on ``line_write_data[6]`` (an input-port
path) where the slow corner's register gives +2.0 ps; sign-off, with the
fast corner's own register, did not flag those paths.

Sign-off
--------

``signoff run --record`` (2,526 s) ended in **SIGNOFF FAIL**: 26 checks
passed, ``slack`` and ``electrical`` failed; not applicable: frozen, antenna,
rebuilt, levels, faults, record. The lock check passed. The figures are from
``build/signoff/dcoh/report.json``; ``runs/signoff.csv`` keeps release 1.0's.

=============== ================== ================== ==================
Check           release (b0b0636)  4f291d0            efb3c34
=============== ================== ================== ==================
setup at SS     +2.5 ps            -3.31 ps (16 ep)   +2.8 ps
hold at FF      +1.9 ps            +2.1 ps            **-0.003 ps** (1 ep)
hold at TT      +4.1 ps            +4.2 ps            +2.9 ps
hold at SS      +7.9 ps            +8.2 ps            +3.6 ps
slew            none over          none over          **7 pins** (SE)
clock skew      77.6 ps            59.9 ps            62.9 ps
clock-pin slew  41.0 ps            40.3 ps            39.9 ps
port skew       29.9 ps            16.0 ps            30.2 ps
routing         0                  0                  0
lvs, drc        pass               pass               pass
ir              1.09%              1.10%              1.10%
power           107.2 mW           107.4 mW           107.5 mW
=============== ================== ================== ==================

The slew misses are the 7 scan-enable pins of one net, worst
``outbound_buffer.skid_a_data_q[150]/SE`` at 0.3757 ns (SS), 0.3786 (TT) and
0.3878 ns (FF) against 0.32. The hold miss is
``arbiter.address_copy[88]`` to ``engine.entry_addr[726]/SI`` at FF in both
modes.

Project scripts
---------------

The make's own scripts run after the views; the two below were run by hand
on the final database before that (one thread each). The views and the other
scripts of that make were not read before this record was written.

- Core clock skew target (``scripts/target_clock_skew.tcl``, ``final.spef``,
  SS): **62.1 ps** over all clock sinks, flops and SRAM clock pins alike
  (target 80 ps), latency 362.5 to 424.5 ps; ``clk`` port registers 20.2 ps
  around their mean (target 25); ``ring_clk`` port registers **26.4 ps**, a
  miss, with the ``ring_clk`` tree's skew at 37.9 ps against 10.2 ps on
  4f291d0. Which ``ring_clk`` sinks moved was not traced when this record was
  first written; see Trace of the ring_clk spread below.
- Trunk layer rule: **fails**, 315 trunk nets with 508 segments and
  441.87 um off M6 and M7.

Verdict
-------

Setup is closed at sign-off, and the core clock skew target is met, but the
sign-off command fails on two checks by small margins (7 scan-enable pins over
the slew limit; hold -0.003 ps at one endpoint), the ``ring_clk``
port-register spread misses by 1.4 ps and the trunk layer rule misses. The
build is not signed off. The scan-enable net is a flow cause: the
global-route repair runs with ``scan_en`` held at 0 by the constraints, so
repair leaves that net's slew alone, while the clock-tree stage frees it for
its repair. No further run was made in this session.

Trace of the ring_clk spread
----------------------------

Read afterwards on the same build with probe scripts outside the flow (SS,
``final.spef`` on the final database, the placement estimate with clock wires
on M5 on the global-route and clock-tree databases):

- On the extraction the nine registers behind ``clkbuf_leaf_20_ring_clk``
  (``ring_out_data[3,13,15]``, ``ring.in_data_q[9,10]``, ``ring.word[9,10]``,
  ``ring_out_valid`` and a dummy load) arrive at 191.4 to 191.7 ps, the
  earliest ``ring_clk`` registers at 153.8 ps. On the placement estimate of
  the global-route database every ``ring_clk`` register lay between 156.5 and
  167.2 ps, and on the clock-tree database between 154.6 and 165.9 ps.
- The leaf buffer sits at (171, 45) um, in the channel between bias ways 1 and
  3; its parent ``clkbuf_2_3_0_ring_clk`` sits at (141, 54) um, west of the
  bias stack. The global route's guides of ``clknet_2_3_0_ring_clk`` run from
  (136, 61) north on M7 and M6 to y 92 um, above the bias stack (whose top is
  at 88.3 um), east to x 183 um, and south on M7 over the data macro of way 3
  to y 45 um: about 135 um for a 35 um span. The routed net has 67.1 um on M6
  and 88.8 um on M7 and 24.9 fF of wire; the leaf buffer's input sees 82.8 ps
  of slew and 22.0 ps of wire delay.
- The macros block M1 to M4 only, so the detour is the router's choice on M6,
  whose free tracks over the bias stack are shared with the straps, the
  reserved tracks and the bias signals. Whether the 4f291d0 route took the same
  way was not read (its databases were replaced by this run).

