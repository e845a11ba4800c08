Whole run of b54fbd0
====================

This run adds one change to the run of 9009878 (runs/full_run_9009878.rst):
after the first hold repair call, each hold cell whose output net spans more
than 10 um becomes a BUFx2, and the later BUFx2 calls make up the delay. The
flow ran with ``make`` from synthesis in a git worktree of its own at the
commit that b54fbd0 took over unchanged, with the floorplan to global routing
at ``FLOW_THREADS=8`` and detailed routing, the ECO, fill and GDS at 12. Its
flow, constraint, RTL and bench files are those of b54fbd0. Then
``signoff run --record``, ``make views`` and the project's scripts ran side
by side on the final database. In that folder the sign-off found no locked
limits to compare, so its lock check did not apply; the lock check passed in
the run of 9009878. The pending rows it read were those of 1106d57, so
routing, drc and lvs failed again only on those rows.

Stages
------

================ ======== ========== =========== ============ ================================
Stage            Cells    Time (s)   WNS (ps)    TNS (ps)     Note
================ ======== ========== =========== ============ ================================
Synthesis        103,580  147                                 the same netlist as 9009878
Placement        112,499  165        -4.5        -9.4
Scan             112,496  37         -16.9       -81.0        16 chains
Clock tree       132,557  413        +0.6        0.0          218 hold cells became BUFx2
Global route     137,411  2,352      -0.4        -0.4         223 hold cells became BUFx2
Detailed route   137,411  1,784                               0 violations after 8 rounds
ECO              137,411  393        -20.6        -222.7       no setup miss on its own route
Final            330,159  198        -20.6        -222.7       decaps and fillers
================ ======== ========== =========== ============ ================================

The reports of synthesis, placement and scan match those of 9009878. On the
global route no HB4xp67 output net spans 20 um or more
(68 did on the clock tree of 9009878), and the setup misses of the route
went from 29 endpoints at -97.4 ps to one at -0.4 ps. The channel west of
the even inbound macro holds 4,290 cells, 1,061 of them hold cells, over 65%
of its area (4,190, 973 and 64% on 9009878).

Detailed route
--------------

.. code-block:: text

   b54fbd0  54877 10260 7973 326 5 2 2 0
   9009878  54522 10410 8582 443 28 5 5 0

The router stopped after 8 passes with no violation, in 28 min at 12
threads with a peak of 23.9 GB.

.. image:: detailed_route_hold_cell_reach.png

Timing after extraction
-----------------------

Setup is -20.6 ps at SS on 36 endpoints. The worst path runs from the
byte-enable slot register ``inbound_buffer.g_byte_enables.g_quarter[0].enable_slot[2]``
through two high-fanout buffer trees and a chain of OA211 gates to
``inbound_beat_byte_en[4]``; its last gate, an AO21x1, drives 9.4 fF at 150
ps of slew. The ECO's own global route of the routed placement found no
setup miss (RSZ-0098), so it swapped nothing. Hold is -8.5 ps at FF on 40 endpoints,
worst at the scan input of ``line_write_data[148]``, and -0.2 ps at TT on one.

Sign-off
--------

=============== ================================== ==================================
Check           9009878                            b54fbd0
=============== ================================== ==================================
routing         0                                  0
lvs, drc        pass on their own items            pass on their own items
setup at SS     -138.6 ps, 147 endpoints           -20.6 ps, 36 endpoints
hold at FF      -10.4 ps, 22 endpoints             -8.5 ps, 40 endpoints
hold at TT      -8.1 ps, 4 endpoints               -0.2 ps, 1 endpoint
hold at SS      -5.5 ps, 2 endpoints               met
slew            155 SS, 60 TT, 47 FF               91 SS, 21 TT, 14 FF
capacitance     1 pin over                         none over
clocks          2 clock pins at 106.66 ps (TT)     2 clock pins at 124.08 ps (TT)
power           107.2 mW                           107.4 mW
ir              1.06% VDD, 1.11% VSS               1.12% VDD, 1.10% VSS
=============== ================================== ==================================

The other checks that apply pass, as on 9009878: size, placement, structure,
grid, design, bench, crossings, coverage, equiv, gatesim, mutants,
parasitics, corners, macros, power, rtl, ir, sdc and goals. The clock pins
over the slew limit are those of 9009878: the worst is
``inbound_buffer.skid_a_data_q[182]``, which the tree builder leaves on a
level-2 net of the inbound skid clock. ``runs/signoff.csv`` holds this run's
figures.

Project scripts
---------------

The trunk layer rule counts 280 nets with 363.57 um off M6 and M7. Padding
and reserved tracks count 0. Clock skew is 162.9 ps over flops and SRAM clock
pins and 91.8 ps over flops (target 80 ps), the port-register spread 32.8 ps
(25 ps), SLVT 1.38%. Scan shift passes 16 of 16 chains, the four-state
simulation has no unknown control output, and every failing case of the
list fails.

What this run decided
---------------------

- A hold cell may only drive a short net: with that rule the setup miss
  after extraction fell from -138.6 to -20.6 ps and the slew misses at SS
  from 155 to 91 pins.
- What is left of setup is logic depth behind high-fanout selects (the
  inbound byte enables, as the beat select on 9009878), and what is left of
  hold is the gap between the placement estimate of the hold repair and the
  extraction.
