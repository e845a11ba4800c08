Clock leaf reroute on the ECO database of 0b989de
=================================================

Sign-off of the layout of 0b989de failed its clocks check only: 13 register
clock pins read up to 67.688 ps at TT against the 60 ps that sign-off allows
at typical (``slew/func/TT`` and ``slew/shift/TT``,
runs/full_run_0b989de.rst). All 13 hang on two gated leaf nets of the
engine's entry address registers, 16 registers each:

================================================ ========== ====== ====================================
Leaf net                                         Slew at SS Driver Wire
================================================ ========== ====== ====================================
``clknet_2_2_0_tracker.g_entry[6].address_clk``  73.4 ps    BUFx12 about 98 um, 90 of them on M2 and M3
``clknet_2_3_0_tracker.g_entry[10].address_clk`` 69.7 ps    BUFx12 about 83 um, nearly all on M2 and M3
================================================ ========== ====== ====================================

The slews come from the ECO stage's extraction of its result, read in a
session with the SS libraries. The first net's registers spread over 16 um
by 55 um, and its wire capacitance is 18.3 fF of 24.1 fF. The driver's output reads 34 ps. The same
pins read 66.7 ps at FF in sign-off, so the slew is the wire's and hardly
depends on the cells. A probe that swapped the first driver, and then its
parent, to SLVT lowered the worst pin by 2.6 ps and 2.8 ps, against the
7.7 ps needed.

What was tried
--------------

Commit 1f701c7 adds a stage between the ECO and the final stage
(``flow/eco_route.tcl`` and ``flow/eco_route.sh`` there). It selects clock
nets whose register clock pins exceed 55 ps at SS on the ECO's extraction
(the two nets above, nothing else), and marks them and the 105 nets of their
registers with up to 16 pins for an incremental global route with M4 to M7
as the signal layers. The kept nets lose their guides, and the detailed
router routes only the marked nets. A first trial of the same steps on the
two leaf nets alone stopped at the end of its first round on
``engine.entry_addr[684]$_DFF_P_/D`` (DRT-1231), a pin of one of the leaf's
registers on a net that it did not route; the registers' own nets were
therefore added.

The stage ran once in the build folder of the run at ``FLOW_THREADS=8``, in
2,688 s, with no DRT-1231 stop: 438 violations after the first round, 0
after the fourth. Setup and hold stayed at +2.9 ps in its session (slow
corner's port reference).

======================================== ============ ===========
Leaf net                                  Before (SS)  After (SS)
======================================== ============ ===========
``tracker.g_entry[6].address_clk`` leaf   73.4 ps      79.8 ps
``tracker.g_entry[10].address_clk`` leaf  69.7 ps      76.8 ps
======================================== ============ ===========

The two leaf nets came out on M2 and M3 again (about 89 of 100 um and 81 of
85 um) and a little longer. Their guides in the stage's database lie on M1 to
M3 (68 and 71 guides, one on M4), as do those of a register's data net, so
the incremental global route did not take the M4 to M7 range that the session
set before it started. The slew rose by 6 to 7 ps, and commit 252a0be takes
the stage out of the build. Its final stage was stopped, and the final stage
and GDS of the ECO database were built again, so sign-off's run stands on the
database that it judged.

.. image:: clock_leaf_reroute_0b989de.png

The picture is the stage's routed database, drawn by ``flow/image.tcl``. The
two leaf nets lie in the west half of the core, too small to tell apart at
this scale.

What this leaves
----------------

The miss stands in ``signoff/pending`` under the sign-off keys of the two
items. The cause lies in the clock tree: one leaf buffer drives registers
spread over 55 um. The tree's rule that gives a register more than 25 um from
its leaf buffer one of its own (``leaf_register_reach_um``) did not split
these leaves, and why was not read. A tighter reach there, or routing these leaves with a layer
range of their own, needs a run from the clock-tree stage, which has not been
made.
