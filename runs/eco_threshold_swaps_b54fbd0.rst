Threshold-swap ECO on the routed database of b54fbd0
====================================================

The ECO stage up to commit 07ede6e chose its threshold swaps on a new global
route of the routed placement. On the whole run of b54fbd0 that route saw no
setup miss (RSZ-0098) while the extraction read -20.6 ps at SS, so the stage
swapped nothing. This trial ran the new ECO (flow/eco.tcl of commits b6a8c79
and 57da9bc) on the detailed-route database of that run, outside the flow's
stages, in a worktree of its own at 4 threads. The swaps change no wire or
placement, so the layout is the detailed route of that run
(detailed_route_hold_cell_reach.png). To save the extraction it
read the extraction that the run's own ECO stage had written from the same
database (``eco_before.spef``); the swaps were then applied to a new copy of
the routed database in a new session, as the stage does, and extracted
again there. The sign-off command was not run on the result.

Passes and figures
------------------

Figures from the session's log and from the stage report of the applying
session (new extraction). Setup at SS, hold at FF.

================================== ========== ========== ================
Step                               Setup (ps) Hold (ps)  Cells changed
================================== ========== ========== ================
Before (extracted)                 -20.6      -8.5       0
Slew pass, two rounds              --         --         49 drivers
Setup pass, 50 paths under 2 ps    +2.1       --         356
Hold pass, 68 paths under 2 ps     +2.1       -2.0       55
Capturing registers, 3 endpoints   --         -0.1       3
Applied, extracted again           +2.1       -0.1       457
================================== ========== ========== ================

The slew pass left 34 of the 91 pins over the slew limit at SS: those sit on
long nets that need a repeater, which a swap can't give. SLVT stayed at 1.47%
of the cells.

The first version chose a cell for hold by the setup slack at its output
only. A register made slower for hold then missed setup at its own data input,
and the applied swaps read -1.1 ps of setup; the hold pass now takes the
worst setup slack over all signal pins of the cell. A version that swapped
while still walking the paths found by the timer stopped on an assertion in
the timing graph (the swaps rebuild it under the paths), so each pass reads
its paths in full first.

In the session of the capturing-register pass, a trial swap and its
reversal left the timer reading -1,077.7 ps of setup slack; the applying
session read +2.1 ps with the same cells. That pass therefore runs last, and
the stage's figures are the applying session's.

What is left
------------

The last hold miss, -0.1 ps at FF, is the scan path from
``line_write_data[164]`` to the scan input of ``line_write_data[148]``. Both
registers are RVT now; the capturing one is clocked 52.1 ps after the
launching one (202.3 against 254.4 ps), of which reconvergence credit gives
back 24.5 ps:

.. code-block:: text

   202.3 ^ line_write_data[164]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   241.9 v line_write_data[164]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   242.2 v line_write_data[148]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   254.4   clock network delay, capturing register
   -24.5   clock reconvergence pessimism
     4.5   library hold time
    -0.1   slack (VIOLATED)

So the ECO alone does not close hold on this database; the skew inside that
register bank is the cause.
