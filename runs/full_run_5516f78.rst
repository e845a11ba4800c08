Run of 5516f78: scan enable repaired at the global route, hold margin 8 ps
==========================================================================

Commit 5516f78 answers the two sign-off misses of the run of efb3c34
(runs/full_run_efb3c34.rst): both global-route sessions free ``scan_en`` while
slew and load are repaired, as the clock-tree stage does, and the register hold
margin of the global-route repairs goes from 5 to 8 ps. Commit 79c4cce took
the ``electrical`` and ``slack`` rows out of ``signoff/pending`` for the run.

The build is a clean clone of 79c4cce (5516f78 plus that pending change) in a
new folder, ``FLOW_THREADS=10 SIGNOFF_FLAGS=--record make signoff`` from 04:23
UTC: every stage from synthesis to GDS, then ``signoff run --record``
(signoff 1.6d), ``make views`` and the project's scripts. The clone lay
outside the folder that holds the locked limits, so the sign-off command's
lock check was not applicable in this run; ``signoff lock`` in the main
checkout gave LOCK PASS.

Stages
------

================ ======== ========== =========== ==========================================
Stage            Cells    Time (s)   WNS (ps)    Note
================ ======== ========== =========== ==========================================
Synthesis        103,580  194                    as on the release run
Clock tree       133,739  778        -6.4        hold +2.9 ps; same cells as 4f291d0
Global route     143,065  3,007      +0.4        hold +8.0 ps, no pin over the slew limit,
                                                 0 overflow, 75 trunk nets routed again,
                                                 0 left off M6 and M7 on the route;
                                                 16,450 hold cells
Detailed route   143,065  3,559                  0 violations after 9 passes
ECO              143,065  515        +5.4        384 threshold swaps; hold +2.0 ps
Final            336,153  257        +2.4        decaps and fillers; hold -7.8 ps in its
                                                 session (two-corner port reference)
================ ======== ========== =========== ==========================================

Against efb3c34 the global route added 2,843 cells, 2,920 of them hold cells
(16,450 against 13,530: 14,375 HB4xp67, 2,065 BUFx2 and 10 others, counted by
name on the global-route database). The first session's hold repair, on
placement parasitics, inserted 3,178 buffers (691 on efb3c34), the
incremental rounds on the route 488 (384).
The slew repair of the first incremental round found 574 violations and the
second 2, and the route left no pin over the limit.

.. image:: global_route_5516f78.png

Detailed route and ECO
----------------------

.. code-block:: text

   5516f78  62394 12551 9959 821 143 30 23 23 0
   efb3c34  66688 14830 11731 1675 548 396 238 174 99 28 22 22 1 1 0

.. image:: detailed_route_5516f78.png

The ECO session (slow corner's port reference ``device.bi_slot_q[4]``) read
-38.8 ps of setup and -1.8 ps of hold before its swaps. No pin was over the
slew limit. Setup went to +5.4 ps in two rounds (366 swaps), hold rounds to
+0.7 ps, and the capturing-register pass to +2.0 ps.

Sign-off
--------

``signoff run --record`` (2,907 s) ended in **SIGNOFF FAIL**: 26 checks
passed, ``slack`` failed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record. The figures are from
``build/signoff/dcoh/report.json``. Once that result was in, the make was
stopped during ``make views`` (07:53 UTC), since the next commit changes the
ECO's result: the views and the project's scripts were not run on this build.

=============== ================== ================== ==================
Check           release (b0b0636)  efb3c34            5516f78
=============== ================== ================== ==================
setup at SS     +2.5 ps            +2.8 ps            +5.4 ps
hold at FF      +1.9 ps            -0.003 ps (1 ep)   **-0.75 ps** (11 ep)
hold at TT      +4.1 ps            +2.9 ps            +7.0 ps
hold at SS      +7.9 ps            +3.6 ps            +10.1 ps
slew            none over          7 pins (SE)        none over
clock skew      77.6 ps            62.9 ps            78.6 ps
clock-pin slew  41.0 ps            39.9 ps            40.3 ps
port skew       29.9 ps            30.2 ps            52.5 ps
routing         0                  0                  0
lvs, drc        pass               pass               pass
ir              1.09%              1.10%              1.10%
power           107.2 mW           107.5 mW           107.4 mW
=============== ================== ================== ==================

The scan-enable slew miss is gone, and no register-to-register path misses
hold. The 11 hold misses at FF (5 listed in the report, worst -0.75 ps, 4.5 ps
in all) are input-port paths from ``mem_rdata_data`` into
``line_write_data``, each through one HB4xp67 and one BUFx2. Sign-off times
them against the fast corner's own port reference register
(``memory.g_beat[2].data_q[143]``, clock at 201.2 ps at FF), while the
flow's repairs and the ECO time every port against the slow corner's register,
where these paths read at least +2.0 ps. The capturing registers hang on a
leaf with 45.8 ps of buffer delay (``clkbuf_leaf_1100_clk_regs``), 252.2 ps
against the reference's 201.2 ps.

Sign-off's port skew rose to 52.5 ps against 58.8 (clk at SS), set by
``bias.check_data[46]`` at 414.0 ps against the port registers' mean of
361.6 ps; the ``ring_clk`` port registers are within 5.1 ps. On this route
the trunk net ``clknet_2_3_0_ring_clk`` runs straight along y 45 um on M6 to
its leaf in the bias channel (global-route guides, read by a probe), where
the route of efb3c34 went round the north of the bias stack.

Outcome
-------

The two causes that 5516f78 addressed are closed at sign-off (slew; the scan
input hold miss), and a third shows: the ECO judges port hold against the slow
corner's register. The next commit gives the ECO a second pass against the
fast corner's register (below).
