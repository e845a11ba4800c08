Whole run of 011b80b
====================

This run changes four things against the run of b54fbd0
(runs/full_run_b54fbd0.rst), all in the flow; the RTL, bench and constraints
are those of b54fbd0:

- Registers that the tree builder leaves on a net that also feeds leaf
  buffers get a leaf buffer of their own (cts.tcl, 0059e1b).
- After the hold repair, slew, setup and hold are repaired on the second
  global route inside an incremental route, and the setup repair there no
  longer rebuffers (global_route.tcl, 011b80b).
- The ECO chooses threshold swaps on the extracted parasitics, for slew,
  setup and hold, and last tries the capturing register's other thresholds
  (eco.tcl, b6a8c79 and 57da9bc).
- The slew margin after the hold repair is 30% (settings.tcl, b6a8c79).

The stages ran with ``make`` from synthesis in the working checkout (build
folder emptied first), the floorplan to global routing at ``FLOW_THREADS=8``
and detailed routing, the ECO, fill and GDS at 12. Synthesis, placement and
scan ran once for the stopped starts of b6a8c79 and 0059e1b and were reused
(same input content); the clock tree is that of 0059e1b, whose inputs 011b80b
keeps. Then ``signoff run --record`` (signoff 1.6d), ``make views`` and the
project's scripts ran side by side on the final database. The lock check
passed.

Stages
------

================ ======== ========== =========== ============ ====================================
Stage            Cells    Time (s)   WNS (ps)    TNS (ps)     Note
================ ======== ========== =========== ============ ====================================
Synthesis        103,580  151                                 the same netlist as b54fbd0
Placement        112,499  196        -4.5        -9.4
Scan             112,496  41         -16.9       -81.0        16 chains
Clock tree       132,624  472        +0.6        0.0          3 branch-register buffers; 9,596
                                                              hold cells (8,902 HB4xp67)
Global route     138,531  3,022      +0.2        0.0          hold +5.0 ps, 0 pins over the slew
                                                              limit, 0 overflow; 12,060 hold cells
Detailed route   138,531  2,031                               0 violations after 8 rounds
ECO              138,531  398        +2.1        0.0          394 threshold swaps; hold -1.2 ps
Final            331,313  202                                 decaps and fillers
================ ======== ========== =========== ============ ====================================

On the second global route the incremental rounds added 1,340 cells, then
30, then none, in 908 s. The stage report's overflow after them reads 0: the
incremental route writes a congestion report only where it leaves overflow,
and it wrote none.

.. image:: global_route_incremental_repair.png

Detailed route
--------------

.. code-block:: text

   011b80b  53929 10013 7788 434 35 12 12 0
   b54fbd0  54877 10260 7973 326 5 2 2 0

The router stopped after 8 passes with no violation, in 31.5 min at 12
threads with a peak of 24.2 GB.

.. image:: detailed_route_incremental_repair.png

ECO on the extraction
---------------------

From ``eco.log`` and ``eco.rpt``; the last two figures are read again on a
new extraction of the applied swaps in a new session.

=================================== ========== ==========
Step                                Setup (ps) Hold (ps)
=================================== ========== ==========
Extracted, before                   -26.7      -8.4
Slew pass                           no pin over the limit
Setup pass, 48 paths, 346 swaps     +2.1
Hold pass, 40 paths, 38 swaps                  -1.2
Capturing registers, 20 tried, 10              -1.2
Applied, extracted again            +2.1       -1.2
=================================== ========== ==========

The hold misses left are five scan paths from ``inbound_buffer.skid_b_data_q``
into the scan input of ``inbound_buffer.skid_a_data_q``. The launching
registers are already RVT, nothing lies between, and the capturing
registers' gated clock arrives about 40 ps later:

.. code-block:: text

   207.2   clock network delay, inbound_buffer.skid_b_data_q[66] (launch)
   243.8 v inbound_buffer.skid_b_data_q[66]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   247.2   clock network delay, inbound_buffer.skid_a_data_q[66] (capture)
     5.3   library hold time
    -1.2   slack (VIOLATED)   corner fast

A further pass, tried outside the flow on this database (the stage's ECO
script with the pass added, in a worktree at 3 and 4 threads, reading this
run's extraction), made the leaf clock buffers of those capturing registers
one step faster (BUFx8 LVT to SLVT) where every register of the leaf kept
25 ps of setup slack at its inputs and the hold target plus a guard at its
outputs. With a guard of 10 ps three of the five leaves passed and the
applied swaps read -1.4 ps of hold; with 4 ps all five passed and they read
-0.2 ps, setup +2.1 ps, on a new extraction in a new session. Neither closes
hold, and the pass moves clock latencies after the tree, so it was not put
into the flow.

After the run, commit a53d3c7 put one loop of flow/eco.tcl into a procedure.
``make eco`` with that script on this run's routed database chose the same
394 swaps (``eco_swaps.txt`` identical) and wrote the same stage report.

Sign-off
--------

``signoff run --record`` ended in SIGNOFF FAIL with 25 checks passed; failed:
electrical; open: slack, clocks.

=============== ================================== ==================================
Check           b54fbd0                            011b80b
=============== ================================== ==================================
setup at SS     -20.6 ps, 36 endpoints             +2.1 ps (met)
hold at FF      -8.5 ps, 40 endpoints              -1.2 ps, 5 endpoints
hold at TT      -0.2 ps, 1 endpoint                met
hold at SS      met                                met
slew            91 SS, 21 TT, 14 FF                none over (worst 0.2997 ns at SS)
capacitance     none over                          none over (worst 21.19 fF of 23.04)
clock-pin slew  2 pins, 124.08 ps (TT)             1 pin, 95.49 ps (TT)
port skew (SS)  36.5 ps                            22.7 ps (limit 58.8)
routing         0                                  0
lvs, drc        pass on their own items            pass
ir              1.12% VDD, 1.10% VSS               1.10% VDD, 1.10% VSS
power           107.4 mW                           107.4 mW
=============== ================================== ==================================

electrical fails only on its pending row (nothing fails under it), so the
row is removed. The clock pin over the limit is ``bias.write_way[1]``, which
the tree builder put on the leaf net ``clknet_3_4__leaf_bias.write_clk`` at
x 141.8 um, 30 um west of its leaf buffer and the leaf's six other registers
(x 171 to 177 um). The three registers left on branch nets by the builder
now have their own leaf buffers and are no longer among the misses. The other
checks that apply pass: lock, size, placement, structure, grid, design,
bench, coverage, crossings, equiv, gatesim, mutants, macros, parasitics, lvs,
corners, power, drc, rtl, ir, routing, sdc and goals. ``runs/signoff.csv``
holds this run's figures.

Project scripts
---------------

The trunk layer rule counts 296 nets with 373.56 um off M6 and M7 (280 and
363.57 um on b54fbd0). Padding and reserved tracks count 0. Clock skew is
163.2 ps over flops and SRAM clock pins and 80.3 ps over flops (target 80
ps); the port-register spread is 18.2 ps (32.8 ps on b54fbd0, target 25 ps),
SLVT 1.49%. Scan shift passes 16 of 16 chains, the four-state simulation has
no unknown control output, and every failing case of the list fails.
``make views`` wrote the hand-off views.

What this run decided
---------------------

- Repairing slew, setup and hold on the second route inside an incremental
  route, with a setup repair that does not rebuffer, leaves no pin over the
  slew limit after extraction (91 on b54fbd0) and hold at +5.0 ps on the
  route.
- Threshold swaps chosen on the extraction close setup (-26.7 to +2.1 ps)
  without touching a wire.
- What is left of hold is five scan paths between two gated clock branches
  of the inbound skid registers that are about 40 ps apart, with nothing a
  swap can slow; what is left of the clock-pin slew is one register that the
  tree builder clustered 30 um from its leaf.
