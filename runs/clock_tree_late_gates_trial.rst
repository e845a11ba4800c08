Trials: late gated branches at the clock-tree stage (not kept)
==============================================================

The core clock skew target misses on the release run (165.9 ps over flops and
SRAM clock pins, 82.3 ps over flops, against 80 ps; runs/release_1_0.rst).
This trial looked for the cause on the release run's clock-tree database and
tried one fix at that stage. Nothing of it is in the flow.

What sets the spread
--------------------

``scripts/target_clock_skew.tcl`` on the release run's ``cts.odb``
(placement parasitics, clock wires as M5, SS, late arrival): 163.1 ps over
all sinks and 94.6 ps over flops; flops from 387.8 to 482.4 ps, SRAM clock
pins from 319.3 ps. The free registers arrive at 398.5 ps on average (the
stage's gate-delay step, which found 9 early gates). The latest groups are
gated: ``engine.g_entry[*].decide`` (sinks at 465 to 481 ps) and
``tracker.g_entry[*].address`` (424 to 472 ps), about 40 to 80 ps behind the
free mean; the stage's gate-delay step only delays early gates.

Following the clock input of some gates up to the root on that database:

.. code-block:: text

   memory.g_beat[1].beat_gate        5 buffers from the root
   bias.write_gate                   6
   engine.g_entry[16].decide_gate    6
   tracker.g_entry[10].address_gate  7
   engine.g_entry[18].decide_gate    8, via x 130 um and back to x 98 um
   tracker.g_entry[6].address_gate   8

The tree builder reports 34 delay buffers of its own (CTS-0036), and most
late gates hang one level below one of them.

The trial
---------

A step after the gate delays of ``flow/cts.tcl`` (a copy in a worktree of
20fe664, 12 threads, from the release run's scan database): each gate whose
registers arrive more than 20 ps after the free mean has its clock input
moved to the ancestor net whose driver output arrives nearest to the gate's
clock arrival minus its lateness. It moved 92 gates, all one level up, 84 of
them onto six of the builder's delay nets (24 onto ``delaynet_5_clk``, 20
each onto ``delaynet_30_clk`` and ``delaynet_24_clk``).

================================ ================ ================
Figure (clock-tree stage)        release run      trial
================================ ================ ================
skew over flops (script)         94.6 ps          120.2 ps
skew with SRAM clock pins        163.1 ps         188.8 ps
latest flop                      482.4 ps         508.1 ps
port-register spread             15.1 ps          15.2 ps
hold cells                       9,628            11,325
cells                            132,715          134,413
worst hold / setup (stage)       -0.7 / +0.6 ps   +2.4 / +2.2 ps
================================ ================ ================

.. image:: clock_tree_late_gates_moved.png

The moved gates loaded the upper nets with long wires to 20 or more clock
gates each, which made them slower, and the latest flops came later still.
The trial is not kept. A next attempt should take the builder's delay
buffers out of the late branches or give each late group a buffer of its own
fed from the upper net, and trim the early SRAM clock pins with buffers, as
the architecture plan asks ("after the tree, early leaf nets are trimmed with
buffers"), with the hold cost at the SRAM inputs counted (their hold slack at
FF on the release run is 29 to 95 ps, the setup slack out of the macros 118
to 513 ps).

Second trial: the builder's delay buffers bypassed
--------------------------------------------------

Same start (a worktree of c6537cc, 12 threads, the release run's scan
database). After the gate delays, each of the builder's 34 delay buffers
(``delaybuf_*``) was timed: the mean arrival of the registers below it
against the free mean, and its own delay (25 to 41 ps at SS). Where the
registers below were late by more than 0.7 of the buffer's delay, the buffer
was taken out and its loads joined to its input net: 13 buffers, among them
``delaybuf_24_clk`` (836 sinks, 49.7 ps late), ``delaybuf_25_clk`` (1,602,
37.0 ps) and ``delaybuf_26_clk`` (1,736, 33.5 ps). All were judged on the
timing before any was taken out, so buffers in one chain were all removed.

================================ ================ ================
Figure (clock-tree stage)        release run      second trial
================================ ================ ================
skew over flops (script)         94.6 ps          102.0 ps
skew with SRAM clock pins        163.1 ps         153.6 ps
earliest / latest flop           387.8 / 482.4 ps 363.3 / 465.3 ps
port-register spread             15.1 ps          15.1 ps
hold cells                       9,628            10,208
cells                            132,715          133,281
worst hold / setup (stage)       -0.7 / +0.6 ps   +1.9 / -4.8 ps
================================ ================ ================

.. image:: clock_tree_delay_buffers_bypassed.png

The latest flops came 17 ps earlier, but where two bypassed buffers stood in
one chain their registers became early, and the spread over flops grew. The
trial is not kept. A next attempt should take out one buffer of a chain at a
time and time the tree again before the next, and stop where a group would
turn early.

Pictures
--------

The two pictures are of the clock-tree databases of the same two trials run
once more from the same scan database in worktrees of 69858de at 6 threads,
after the first runs' databases had been removed with their worktrees. The
reruns wrote the same stage figures (134,413 cells, hold +2.4 ps, setup
+2.2 ps; 133,281 cells, hold +1.9 ps, setup -4.8 ps). The trials change
only clock connections, so the pictures differ little from the release run's
placement.

Third attempt: kept
-------------------

Commit 4f291d0 takes the builder's late delay buffers out one per chain,
timing the tree again between rounds, and then trims early leaf nets and
early SRAM clock pins with delay buffers (doc/plan.rst, Clock tree). Its
whole run is runs/full_run_4f291d0.rst: 53.4 ps over all clock sinks at the
clock-tree stage, and 63.3 ps on the final extracted database, against 80 ps.
