Whole run of 4f291d0: the clock tree trimmed after the build
============================================================

Commit 4f291d0 adds three steps to the clock-tree stage (``flow/cts.tcl``)
and changes nothing else in the flow. This run made every stage from a clean
clone of 4f291d0 in a fresh folder under ``/work``, ``build/`` linked to an
empty cache folder: ``FLOW_THREADS=10 SIGNOFF_FLAGS=--record make signoff``,
which ran synthesis to GDS, the whole ``signoff run --record`` (signoff
1.6d), ``make views`` and the project's scripts with their failing cases. It
started at 20:45 UTC; the stages took 6,427 s together, and the sign-off run
2,186 s after them. The views and the project's scripts of this make did not
run to their end: the make was stopped for the ECO change below.

Why
---

The core clock skew target (80 ps, architecture: "the skew target is 80 ps
overall") missed on the release run of b0b0636 with 165.9 ps over flops and
SRAM clock pins and 82.3 ps over flops (runs/release_1_0.rst). Two trials at
the clock-tree stage had not closed it (runs/clock_tree_late_gates_trial.rst):
on the release run's tree the latest flops sat in gated groups below the
builder's own delay buffers, the gate-delay step only delayed early groups,
and the SRAM clock pins of bias way 3 arrived about 100 ps early.

The three steps
---------------

Each runs in rounds, with the tree timed again (placement parasitics, clock
wires as M5, slow corner) between rounds, against the mean arrival of the
registers behind no clock gate (the free mean, 398.5 ps here).

1. Late branches: a builder delay buffer (``delaybuf_*``) whose registers
   arrive later than the free mean by more than 0.6 of its own delay is taken
   out, its loads joined to its input net; only the lowest such buffer of a
   chain goes in one round. 14 went in the first round (among them
   ``delaybuf_24_clk``, registers 49.7 ps late, delay 33.7 ps) and 4 in the
   second; the third found none.
2. Early groups: the existing gate delays (64 buffers, then 1), then every
   leaf net more than 20 ps early gets a BUFx2 in front of its leaf buffer
   for each 20 ps (24, then 7).
3. SRAM clock latency: each SRAM clock pin gets a BUFx2 in front of its clock
   buffer for each 20 ps that it arrives before the free mean, as far as the
   setup slack out of the macro less 60 ps allows. Bias way 3's tag and data
   macros (294.9 and 294.6 ps, 104 ps early) took five each, bias way 0's data
   macro and the even outbound macro one each; in the second round every
   macro was within 20 ps of the mean or later. Setup slack out of the macros
   was 155.4 to 558.7 ps, so the reserve held none back.

The trunk rule is now set after the three steps, so that new nets above a leaf
buffer carry it: 652 trunk nets against 587 on the release run.

The same stage run first in a worktree of the commit's script from the
release run's scan database at 8 threads gave the same stage figures as this
run at 10 threads (133,739 cells, hold +2.9 ps, setup -6.4 ps).

Stages
------

From the stage reports in ``build/dcoh``.

================ ======== ========== =========== ==========================================
Stage            Cells    Time (s)   WNS (ps)    Note
================ ======== ========== =========== ==========================================
Synthesis        103,580  152                    the release's netlist, byte for byte
Placement        112,499  145        -4.5
Scan             112,496  34         -16.9       16 chains
Clock tree       133,739  563        -6.4        18 delay buffers taken out; 65 gate, 31
                                                 leaf and 12 SRAM delay buffers; 10,572
                                                 hold cells (9,849 HB4xp67); hold +2.9 ps
Global route     140,446  2,136      +0.7        hold +5.0 ps, no pin over the slew limit
                                                 on the route, 0 overflow, 73 trunk nets
                                                 routed again, 0 left off M6 and M7 on
                                                 the route; 13,888 hold cells
Detailed route   140,446  2,488                  0 violations after 9 passes
ECO              140,446  353        +3.6        443 threshold swaps; hold +2.1 ps
Final            333,038  181                    decaps and fillers
================ ======== ========== =========== ==========================================

Against the release run: the clock tree stage has 1,024 more cells and 944
more hold cells, the global route 2,034 more cells and 1,956 more hold cells.
The hold cells grew in the flops of engine (+309), memory (+282),
inbound_buffer (+253) and bias (+140), counted by the register or macro at
the end of each hold-cell chain; the SRAM inputs took no more (inbound even
+12, outbound odd -75). A narrower spread took away clock offsets that had
helped hold on some paths; which paths was not traced.

.. image:: global_route_4f291d0.png

Clock skew by stage
-------------------

``scripts/target_clock_skew.tcl`` (late arrival of the rising edge at SS):

=================== ================== ================== ============== ==========
Database            all clock sinks    flops only         latency (ps)   port spread
=================== ================== ================== ============== ==========
Clock tree, release 163.1 ps           94.6 ps            319.3 to 482.4 15.1 ps
Clock tree          53.4 ps            53.4 ps            398.7 to 452.1 15.1 ps
Global route        52.7 ps            52.7 ps            402.3 to 455.0 15.0 ps
Final, extracted    **63.3 ps**        63.3 ps            361.1 to 424.3 17.0 ps
Final, release      165.9 ps           82.3 ps            276.9 to 442.8 15.9 ps
=================== ================== ================== ============== ==========

The clock tree and global route rows use placement parasitics with clock
wires as M5, the final rows ``final.spef``. On the final database the SRAM
clock pins lie within the flops' range, so both figures are the same. Against
their chosen latency, the registers' mean (360.9 ps midway between early and
late at SS, the measure of the port budgets; registers 336.4 to 396.4 ps),
the SRAM clock pins arrive from 342.8 ps (bias way 3 tag, -18.1 ps) to
384.0 ps (inbound odd, +23.1 ps); at FF from 204.7 to 230.8 ps against
registers 200.0 to 236.3 ps (mean 215.9 ps). That table comes from a short
script run on this build's final database and SPEF, not from the
project's scripts.

Detailed route
--------------

.. code-block:: text

   4f291d0  65423 13074 10698 877 148 77 30 30 0
   release  61249 12149 9223 678 138 10 5 5 0

The router stopped after 9 passes with no violation, in 41.5 min at 10
threads.

.. image:: detailed_route_4f291d0.png

ECO on the extraction
---------------------

From ``eco.rpt``: extracted before the ECO -31.0 ps of setup and -3.4 ps of
hold; 443 threshold swaps; after them +3.6 and +2.1 ps (release: -35.3 and
-2.3 before, 393 swaps, +4.5 and +2.1 after).

Sign-off
--------

``signoff run --record`` ended in **SIGNOFF FAIL**: 27 checks passed and
``slack`` failed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. The lock check passed.

=============== ================================== ==================================
Check           release (b0b0636)                  4f291d0
=============== ================================== ==================================
setup at SS     +2.5 ps                            **-3.31 ps**, 16 endpoints
hold at FF      +1.9 ps                            +2.1 ps
hold at TT      +4.1 ps                            +4.2 ps
hold at SS      +7.9 ps                            +8.2 ps
clock skew      77.6 ps                            59.9 ps (sign-off's own figure)
clock-pin slew  worst 41.0 ps                      worst 40.3 ps
port skew       29.9 ps (limit 58.8)               16.0 ps
routing         0                                  0
lvs, drc        pass                               pass
ir              1.09%                              1.10%
power           107.2 mW                           107.4 mW
=============== ================================== ==================================

The 16 failing endpoints are ``mem_wdata_data`` bits, all from the input port
``mem_wdata_ready`` through its enable tree; every cell on those paths was
SLVT already, so the ECO's threshold swaps could not speed them. The ECO
stage had seen +5.1 ps on the worst of them and reported +3.6 ps overall.
The difference is the register that the port delays count from (the
constraints take the register nearest the registers' mean clock arrival):
with the slow and the fast corner loaded, the flow's sessions took
``engine.entry_header[247]`` for both corners, while sign-off, timing SS
alone, took ``bias.next_way[238][0]``, whose late clock arrival is 8.4 ps
later (376.9 against 385.3 ps). A session on this run's final database with
the port delays given sign-off's SS register read -3.31 ps, sign-off's own
figure.

Commit 203d62d first made the ECO lower the slack of port paths by that
difference and repair them to its target; run again from the detailed route
(``make signoff`` in the same clone, stages up to the detailed route up to
date), it changed nothing on those paths and sign-off gave the same -3.31 ps.
Its test for a path from an input port read the wrong end of the path's pin
list, which runs from the endpoint back, and the paths' cells had no faster
threshold anyway. Commit ecba059 replaced it: both global-route sessions and
the ECO gave the port delays the slow corner's register before setup and slew
repair and the fast corner's before hold repair. A trial of that ECO on this
run's routed database (a worktree, four threads) showed the timer reading
-4824.4 ps of setup once the slow corner's register had been given back after
the hold pass, so the make of ecba059 was stopped after 8 minutes of its global
route, and commit efb3c34 gives each repairing session the slow corner's
register once (``flow/port_reference.tcl``). The same trial with efb3c34's ECO
read -31.0 ps before and -3.5 ps after its 530 swaps, with the 23 paths left
under its target all behind SLVT cells. The run of efb3c34 from the global
route on is runs/full_run_efb3c34.rst.

Project scripts
---------------

Not run by this make (stopped above). ``scripts/target_clock_skew.tcl`` run
by hand on its final database (``final.spef``, SS): **63.3 ps** over all clock
sinks, flops and SRAM clock pins alike (target 80 ps), latency 361.1 to
424.3 ps; port-register spread 17.0 ps (target 25), ring_clk 6.5 ps.

Verdict
-------

The skew target is met for the first time (63.3 ps against 80), but the
sign-off run fails on setup by 3.31 ps at 16 input-port paths, which the
flow's stages did not see; this build is not signed off.
