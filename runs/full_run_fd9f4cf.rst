Run of fd9f4cf: the ECO's second pass against the fast corner's port reference
===============================================================================

Commit fd9f4cf gives the ECO stage a second pass of ``flow/eco.tcl`` in a
session of its own, on the first pass's result and extraction, with the fast
corner's port reference registers, which repeats only the hold passes
(doc/plan.rst, Routing). The cause is in runs/full_run_5516f78.rst: sign-off
found hold at FF -0.75 ps on 11 paths from ``mem_rdata_data`` into
``line_write_data``, timed against the fast corner's register, where the ECO,
timing every port against the slow corner's, read at least +2.0 ps.

The build is a clean clone of fd9f4cf beside the folder that holds the locked
limits, with a copy of the stage folder of the run of 5516f78 (synthesis to
detailed route, whose inputs are the same at fd9f4cf; ``make`` found them up
to date by their input hashes), then ``FLOW_THREADS=10 SIGNOFF_FLAGS=--record
make signoff`` from 07:37 UTC: the ECO, fill and GDS ran again, then the whole
``signoff run --record`` (signoff 1.6d), ``make views`` and the project's
scripts with their failing cases. A clean clone of fd9f4cf would rebuild the
same stages from synthesis on; commits 5516f78 and fd9f4cf differ in the ECO
scripts and documents only. The stage before the ECO is as in
runs/full_run_5516f78.rst (global and detailed route pictures there); the
picture below is the final database of this run, with fill, drawn by
``flow/image.tcl``.

.. image:: final_fd9f4cf.png

ECO
---

==================================== ================================== ==================================
Figure                               first pass (slow ref)              second pass (fast ref)
==================================== ================================== ==================================
port reference register of ``clk``   ``device.bi_slot_q[4]``            ``memory.g_beat[2].data_q[143]``
setup before (SS)                    -38.8 ps                           +5.1 ps
hold before (FF)                     -1.8 ps                            -0.8 ps
hold rounds                          18 swaps, +0.7 ps                  24 swaps, -0.8 ps
capturing-register pass              1 of 1 swapped                     15 of 16 swapped
hold after, in the session           +2.0 ps                            +2.0 ps
cells changed                        384                                39
==================================== ================================== ==================================

The first pass gave the same swaps as on the run of 5516f78. The stage report,
read in a new session on a new extraction with the slow corner's register,
gives setup +5.4 ps and hold +2.1 ps; the stage took 985 s against 515 s.
The final stage's own session (two-corner reference) reads hold -6.9 ps,
as on the runs before.

Sign-off
--------

``signoff run --record`` (2,958 s) gave **SIGNOFF PASS**: 28 checks passed,
none failed or stood open; not applicable: frozen, antenna, rebuilt, levels,
faults, record. The lock check passed. The figures are from
``build/signoff/dcoh/report.json`` and are recorded in ``runs/signoff.csv``.

=============== ================== ================== ==================
Check           release (b0b0636)  5516f78            fd9f4cf
=============== ================== ================== ==================
setup at SS     +2.5 ps            +5.4 ps            +5.4 ps
hold at FF      +1.9 ps            -0.75 ps (11 ep)   +0.19 ps
hold at TT      +4.1 ps            +7.0 ps            +7.0 ps
hold at SS      +7.9 ps            +10.1 ps           +10.1 ps
slew            none over          none over          none over (worst 0.3012 ns at SS)
clock skew      77.6 ps            78.6 ps            78.6 ps
clock-pin slew  41.0 ps            40.3 ps            40.3 ps
port skew       29.9 ps            52.5 ps            52.5 ps
routing         0                  0                  0
lvs, drc        pass               pass               pass
ir              1.09%              1.10%              1.10%
power           107.2 mW           107.4 mW           107.4 mW
=============== ================== ================== ==================

The worst hold paths at FF are still the input paths from ``mem_rdata_data``
into ``line_write_data``, now at +0.19 ps (``line_write_data[199]``) to
+2.0 ps over the first five: the second pass read +2.0 ps with both corners
loaded, and sign-off, timing FF alone, reads up to 1.8 ps less. The margin is
small, and it is the figure of this run only. Sign-off's port skew (52.5 ps
against 58.8) is set by ``bias.check_data[46]``, 52 ps after the port
registers' mean.

Project scripts
---------------

Run by the make after the sign-off run and ``make views`` (every view step
ran), on ``final.odb`` and ``final.spef``:

- Core clock skew target (``scripts/target_clock_skew.tcl``, SS, late
  arrival): **81.1 ps** over 24,401 ``clk`` sinks against 80 ps, latency 360.6
  to 441.8 ps, a miss by 1.1 ps; ``clk`` port registers 22.1 ps around their
  mean and ``ring_clk`` port registers 5.0 ps (target 25, both met); no port
  register behind a clock gate; ``ring_clk`` tree skew 8.7 ps.
- The latest sinks (a probe script on the same database and extraction) are
  ``bias.check_data`` and ``bias.check_word`` registers behind
  ``clkbuf_leaf_1116_clk_regs`` to ``clkbuf_leaf_1118_clk_regs`` at 441.7 to
  441.8 ps. ``clkbuf_leaf_1116_clk_regs`` drives its output at 441.2 ps
  against 359.9 ps at the output of its parent ``clkbuf_7_46__f_clk_regs``,
  about 80 ps for one level where the levels above take 29 to 47 ps. The
  parent sits at (142.3, 49.4) um, west of the bias stack's second row, and its
  eight leaf buffers at x 170.9 to 176.5 um, in the channel between the tag
  and data macros of way 3; its routed net has 116.8 um on M7 and 42.6 um on
  M6 for a span of about 34 by 24 um. This is the pattern of the ``ring_clk``
  trunk net of efb3c34 (runs/full_run_efb3c34.rst): a tree net that crosses
  the bias stack to that channel takes a long way round on the upper layers,
  which the clock-tree stage, estimating straight M5 wires, does not see. The
  same clock tree gave 63.3 ps (4f291d0) and 62.1 ps (efb3c34) on other
  routes.
- SLVT share 1.50% (2,151 of 143,065 cells; target 35%); starting
  utilization 0.5205 in the floorplan check (target 0.52).
- Rule scripts: trunk layers **fail** with 327 trunk nets, 515 segments and
  434.57 um off M6 and M7; padding and reserved tracks pass. Each rule and
  target script fails on its case.
- Four-state simulation after reset: passes, and fails on its case.
- Scan shift on ``final.v``: 16 of 16 chains pass, 1,539 bits each; it fails
  on its case. The compare-latency and stop-replay cases make the bench fail,
  as they should.

``make signoff`` ended in an error, from the trunk layer rule and the core
clock skew target alone. The run is therefore not called signed off, though
the sign-off command passes.
