Release 1.0: the run of b0b0636 from a clean clone
==================================================

Release 1.0 is commit b0b0636. This run made it: a clean clone of b0b0636
in a fresh folder, ``build/`` linked to an empty cache folder, then
``FLOW_THREADS=12 SIGNOFF_FLAGS=--record make signoff``, which ran every
stage from synthesis to GDS, the whole ``signoff run --record`` (signoff
1.6d), ``make views`` and the project's scripts with their failing cases.
It started at 15:15 UTC and the last stage (GDS) ended at 16:53; the stages
took 5,892 s together, the sign-off run 2,255 s after them. Then
``signoff run --release`` ran on the same build (below).

``--record`` rewrote ``runs/signoff.csv`` in the clone, so the views'
manifest names the checkout ``b0b0636-dirty``: that file is the only
difference, and it is committed after the run.

Against the run of 011b80b (runs/full_run_011b80b.rst) the release changes
two things in the flow, both in commit a23b0d4; b0b0636 removes the pending
rows of slack and clocks, which a passing check would fail:

- A register more than 25 um from its leaf buffer gets a BUFx4 beside it,
  fed from the net that feeds the leaf buffer (flow/cts.tcl, far registers).
- The incremental repair rounds of the global-route stage and its timing run
  in a second session that reads the routed database back, after the pass
  that routes trunk nets again on M6 and M7 (flow/global_route_repair.tcl).
  Before, the rounds ran ahead of that pass, which changed the delay of the
  gated clock branches it rerouted.

Why: read back from the global-route database of 011b80b, the route showed
-10.9 ps of hold at FF on 25 scan inputs of ``inbound_buffer.skid_a_data_q``
where the stage had reported +5.0 ps, and a whole new route of the same
placement +14.6 ps; the skid_a and skid_b registers' clocks moved by about
14 and 16 ps in opposite directions. The extraction after detailed routing
showed -8.4 ps on the same endpoints. Over the 7,152 endpoints with less
than 15 ps of hold slack on the read-back route, read-back route and
extraction differed by 0.3 ps at the median and 4.7 ps at the 99th
percentile. The one clock pin over its slew limit (``bias.write_way[1]``)
lay 29.6 um from its leaf buffer, with a routed leaf wire of 4.1 kohm
(100.9 ps at SS; the next worst register clock pin had 53.7 ps).

Stages
------

From the stage reports in ``build/dcoh``.

================ ======== ========== =========== ==========================================
Stage            Cells    Time (s)   WNS (ps)    Note
================ ======== ========== =========== ==========================================
Synthesis        103,580  125                    the netlist of 011b80b
Placement        112,499  149        -4.5
Scan             112,496  33         -16.9       16 chains
Clock tree       132,715  375        +0.6        88 far registers on 59 buffers, 3
                                                 branch-register buffers; 9,628 hold
                                                 cells (8,934 HB4xp67); hold -0.7 ps
Global route     138,412  2,039      +0.0        hold +5.0 ps, 1 pin over the slew limit
                                                 on the route, 0 overflow, 69 trunk nets
                                                 routed again, 0 left off M6 and M7 on
                                                 the route; 11,932 hold cells
Detailed route   138,412  2,178                  0 violations after 9 passes
ECO              138,412  395        +4.5        393 threshold swaps; hold +2.1 ps
Final            331,309  218                    decaps and fillers
================ ======== ========== =========== ==========================================

The repair session of the global route added 1,151 cells, then 9, then none,
in 323 s. On 011b80b the stage took 3,022 s and ended with 138,531 cells and
12,060 hold cells.

.. image:: global_route_release_1_0.png

Detailed route
--------------

.. code-block:: text

   release  61249 12149 9223 678 138 10 5 5 0
   011b80b  53929 10013 7788 434 35 12 12 0

The router stopped after 9 passes with no violation, in 34.1 min at 12
threads with a peak of 24.4 GB.

.. image:: detailed_route_release_1_0.png

ECO on the extraction
---------------------

From ``eco.log`` and ``eco.rpt``.

=================================== ========== ==========
Step                                Setup (ps) Hold (ps)
=================================== ========== ==========
Extracted, before                   -35.3      -2.3
Slew pass                           no pin over the limit
Setup pass, 65 paths, 364 swaps     +4.5
Hold pass, 29 swaps                            +2.1
Applied, extracted again            +4.5       +2.1
=================================== ========== ==========

Sign-off
--------

``signoff run --record`` ended in **SIGNOFF PASS**: 28 checks passed, none
failed or open; not applicable: frozen, antenna, rebuilt, levels, faults,
record. The lock check passed.

=============== ================================== ==================================
Check           011b80b                            release (b0b0636)
=============== ================================== ==================================
setup at SS     +2.1 ps                            +2.5 ps
hold at FF      -1.2 ps, 5 endpoints               +1.9 ps
hold at TT      met                                +4.1 ps
hold at SS      met                                +7.9 ps
slew, cap       none over                          none over
clock-pin slew  1 pin, 95.49 ps (TT)               worst 41.0 ps, none over 60
port skew       22.7 ps                            29.9 ps (limit 58.8)
routing         0                                  0
lvs, drc        pass                               pass
ir              1.10% VDD, 1.10% VSS               1.09% (7.66 mV)
power           107.4 mW                           107.2 mW
=============== ================================== ==================================

The figures of the release column are those of ``build/signoff/dcoh/
report.json``; ``runs/signoff.csv`` holds the recorded ones.

Views
-----

``make views`` (inside ``make signoff``) wrote into ``build/dcoh/views``:
``dcoh.gds``, ``dcoh.lef``, ``dcoh_SS.lib``, ``dcoh_TT.lib``,
``dcoh_FF.lib`` (each in a session with one corner loaded), ``dcoh.v``,
``dcoh_SS.spef``, ``dcoh_TT.spef``, ``dcoh_FF.spef`` (sign-off's extraction),
``dcoh_func.sdc``, ``dcoh_shift.sdc``, the clock insertion delays of each
corner, ``pin_map.rst`` and ``manifest.txt``. They are not committed.

How each was read back once:

- ``dcoh.lef`` was read into OpenROAD by the read-back step: 198.234 x
  277.560 um, 2,774 pins (2,772 signal pins and the two supplies); by side
  1,446 west (M4 987, M6 459), 604 east (M4 389, M6 215), 651 north (M5 429,
  M7 222) and 71 south (M5 70, M7 1), against about 1,460, 600, 680 and 75
  in the plan, each on the plan's layers; VDD and VSS with 27 shapes on M8 and
  19 on M9; obstructions on M1 to M5 and 1,086 on M6 and 776 on M7, around
  the reserved tracks.
- The three Liberty models were read into OpenSTA by the same step: 2,772
  pins each, none only in the abstract or only in the model; 1,396 setup and
  1,394 hold arcs, 1,310 clock-to-output arcs and the minimum and maximum
  clock tree path arcs of both clocks.
- ``dcoh_func.sdc`` and ``dcoh_shift.sdc`` were each read into a fresh
  session with ``dcoh.v`` and the slow libraries, which stops on any warning:
  2 clocks, 8,370 lines each, no warning.
- Outside ``make views``, ``dcoh_func.sdc`` with ``dcoh.v`` and the SS and FF
  SPEF gave +2.7 ps of setup at SS and +1.5 ps of hold at FF (sign-off's own
  timing: +2.5 and +1.9 ps).

Not checked by the project: the GDS (sign-off's drc and lvs read the final
layout), the TT SPEF, and the models' arcs against the block's own timing at
its ports.

Project scripts
---------------

Run by ``make signoff`` after the views, on the final database:

- Trunk layer rule: **fails**, 304 trunk nets with 481 segments and
  418.08 um of wire off M6 and M7 (296 nets and 373.56 um on 011b80b).
  Global routing left no trunk net off M6 and M7; the detailed router moves
  wire down near pins.
- Padding rule and reserved-track rule: pass (0 and 0).
- Core clock skew target: **fails**, 165.9 ps over flops and SRAM clock pins
  and 82.3 ps over flops, against 80 ps. The clock latency spans 276.9 ps
  (SRAM clock pins) to 442.8 ps. Port-register spread 15.9 ps (target 25),
  ring_clk 7.0 ps.
- SLVT share 1.49% (target at most 35%); floorplan check pass.
- The four-state simulation has no unknown control output.
- Scan shift: 16 of 16 chains pass on the final netlist (1,538 to 1,539
  bits).
- Every failing case of the list fails as it should.

So ``make signoff`` exits with an error, from the rules and targets.

``signoff run --release``
-------------------------

``signoff run signoff/dcoh.toml --release --out build/signoff/release`` on
the same build, from 17:50 to 18:36 UTC, ended in **SIGNOFF PASS**: 29 checks
passed (the 28 above and ``record``, which found every figure as recorded in
``runs/signoff.csv``), none failed or open; not applicable: frozen, antenna,
rebuilt, levels, faults. Its report marks the run as a release run. Its notes
name what the checks left out or estimated, among them: the SRAM paths, power
and IR drop rest on typical-only views and the specification's macro
powers; the kit has no LVS deck, so the GDS metal was traced to the cell
pins; the DRC deck ran on 112 of the die's 560 windows, and 60,929 markers in
16 rules that stock blocks also break are not judged; ``ring_rst_n``,
``rst_n`` and ``scan_out[15]`` are timed by ``set_max_delay`` alone.

Repeatability
-------------

The clock-tree stage of this run, run again from its scan database with the
same script at 12 threads in a worktree, gave the same cells, masters,
locations and connections, but 19 cells in another orientation: the mirroring
step mirrored 55,531 cells here and 55,527 there. That step does not repeat
exactly at a fixed thread count, so a rebuild of this release may differ from
it in the orientation of a few cells and in what follows from them.

Commit 20fe664, after the release, puts the two leaf-buffer steps of
``flow/cts.tcl`` into one procedure. Run the same way, it gave the same
cells, masters, locations and connections as the script of b0b0636 run
again; 10 cells differ in orientation between those two runs.

Verdict
-------

The sign-off command passes the release build. The project's own bar for
calling it signed off also needs its rule and target scripts to pass, and
two of them miss: the clock trunk layer rule and the core clock skew target.
Release 1.0 is therefore **not signed off**; the misses stand in
``signoff/pending`` with their figures, with the block size (``instances``)
and the ECO's missing buffer insertion (``eco_hold_repair``).
