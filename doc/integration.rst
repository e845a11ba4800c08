Dawsonite-DCOH integration notes
================================

Dawsonite-DCOH (``dcoh``) is the device coherency engine and HDM decoder of
the accelerator's CXL endpoint. It is hardened as one flat block in ASAP7 at
850 MHz (SS, 0.63 V, 100 C) and handed to the top level as GDS, a LEF
abstract, a timing model at three corners, the netlist with scan, parasitics
and the constraints of each mode. The ports and everything that is seen at
them are in the interface note.

Release 1.0 is commit b0b0636. Its build passes the sign-off command (SIGNOFF
PASS), but the block is not signed off: the clock trunk layer rule and the core
clock skew target of the project's own scripts miss, and the README lists them
with the other open items. Figures that name the release run come from the run
of b0b0636 from a clean clone (the run record of release 1.0); a few name the
earlier whole run of commit 3925c9f, where they were not taken again. Those of
the views, pins and clocks are written again by ``make views`` from the
database that the checkout builds, and the sign-off figures by ``make
signoff``.

Views
-----

``make views`` builds the views from the final database into
``build/dcoh/views``. They are never committed. Each step runs in an OpenROAD
session of its own (``flow/views.tcl``, logs in ``build/dcoh/views_*.log``).

==================================================== ==================================================
File                                                 Contents
==================================================== ==================================================
``dcoh.gds``                                         The final layout, fill included
``dcoh.lef``                                         Abstract: outline without the keep-out, signal
                                                     pins, supply pins on M8 and M9, obstructions on M1
                                                     to M7 with the reserved tracks and the keep-out
                                                     open
``dcoh_SS.lib``, ``dcoh_TT.lib``, ``dcoh_FF.lib``    Timing model of each corner, in ps and fF
``dcoh.v``                                           Final netlist with the scan chains and the fill,
                                                     decap and tap cells
``dcoh_SS.spef``, ``dcoh_TT.spef``, ``dcoh_FF.spef`` Parasitics of each corner
``dcoh_func.sdc``, ``dcoh_shift.sdc``                Constraints of the functional and the scan shift
                                                     mode, in ps and fF
``dcoh_SS_clocks.rpt`` and the same for TT and FF    Clock insertion delay of each corner
``pin_map.rst``                                      The pin table below
``manifest.txt``                                     What each view was made from
==================================================== ==================================================

The parasitics are sign-off's extraction of each corner when sign-off's copy of
the layout is the final database, and the flow's ``final.spef`` otherwise.
ASAP7 has one set of extraction rules, so the three files are alike. The
release run used sign-off's.

The constraints are the committed SDC of each mode, read once with all three
corners loaded and written back by the timer. Every name is resolved, nothing
is sourced and no helper is left, so the files need only the ASAP7 libraries.
The port delays count from one reference register, the one whose clock arrival
is nearest the mean at all three corners. The last step of ``make views`` reads
each file into a fresh session with ``dcoh.v`` and the slow libraries and stops
on any warning. It also reads the abstract and the three models back and prints
the pins by edge and layer beside the plan. Read once more with sign-off's
parasitics, outside ``make views``, ``dcoh_func.sdc`` with ``dcoh.v``, one corner's
libraries and that corner's SPEF gave +2.7 ps of setup at SS and +1.5 ps of
hold at FF on the release run, where sign-off's own timing read +2.5 and
+1.9 ps; where the two sessions differ was not traced.

The netlist holds the physical cells (``FILLER*``, ``DECAP*``, ``TAPCELL*``)
that have no Liberty view, so a timer warns about them and times the rest.

Outline and placement
---------------------

The die is 198.234 x 277.560 um with its origin at the lower left corner. The
block is placed unmirrored (R0), with its origin at a multiple of 0.256 um in x
and y from the top's origin, so that its reserved tracks fall on every fourth
track of the top's M6 and M7 grid, which must start 0.016 um from the top's
origin as the block's does (see Reserved tracks). Mirroring would move the
reserved tracks and the supply straps off that pattern.

Pins
----

Every signal pin sits on the die edge. The west edge carries the CXL channels
on M4 and M6, the north edge the device fabric on M5 and M7, the east edge the
memory controller on M4 and M6, and the south edge the ring, the clocks, the
resets and scan on M5 and M7. North pins start east of the inbound line
buffers, and east pins stay between the bias cache and the keep-out. Positions
are counted along the edge from the lower left corner of the die.

The table is generated from the final database by ``scripts/pin_map.tcl``
(``make views`` writes it to ``views/pin_map.rst``), release run. A port
belongs to the channel whose ``_valid`` port it extends.

===== ================ ==== ============== ========= =======
Edge  Ports            Pins Layers         From (um) To (um)
===== ================ ==== ============== ========= =======
west  ``cxl_s2m_drs``  283  M4 257, M6 26  51.0      243.0
west  ``cxl_d2h_data`` 273  M4 139, M6 134 51.2      164.7
west  ``cxl_d2h_req``  59   M4 51, M6 8    67.2      178.3
west  ``cxl_s2m_ndr``  25   M4 18, M6 7    82.2      242.9
west  ``cxl_h2d_rsp``  30   M4 22, M6 8    110.6     276.2
west  ``cxl_d2h_rsp``  19   M4 19          136.7     150.8
west  ``cxl_m2s_rwd``  359  M4 220, M6 139 156.8     275.2
west  ``cxl_h2d_data`` 272  M4 182, M6 90  174.6     276.8
west  ``cxl_h2d_req``  57   M4 21, M6 36   212.0     237.6
west  ``cxl_m2s_req``  69   M4 58, M6 11   226.9     275.6
north ``dev_bi_rsp``   11   M5 11          110.7     118.2
north ``dev_rsp``      272  M5 99, M7 173  110.7     142.0
north ``dev_req``      53   M5 41, M7 12   118.3     145.1
north ``dev_wdata``    265  M5 265         120.2     150.5
north ``dev_bi``       50   M5 13, M7 37   150.6     163.5
east  ``mem_rdata``    268  M4 200, M6 68  90.3      124.4
east  ``mem_wdata``    291  M4 189, M6 102 91.7      180.7
east  ``mem_req``      45   M6 45          96.4      122.5
south ``scan_in``      16   M5 16          0.8       2.2
south ``scan_en``      1    M5 1           3.9       3.9
south ``rst_n``        1    M7 1           50.8      50.8
south ``clk``          1    M5 1           97.2      97.2
south ``scan_out``     16   M5 16          136.1     140.1
south ``ring_clk``     1    M5 1           159.4     159.4
south ``ring_out``     17   M5 17          162.3     168.7
south ``ring_rst_n``   1    M5 1           163.5     163.5
south ``ring_in``      17   M5 17          165.4     170.5
===== ================ ==== ============== ========= =======

That is 2,772 signal pins: 1,446 west, 651 north, 604 east and 71 south,
against about 1,460, 680, 600 and 75 in the architecture plan.

Power
-----

``VDD`` and ``VSS`` are pins on M8 and M9, the top two layers of the block's
mesh. Each rail has straps 1.6 um wide at a 10.24 um pitch on both layers.

===== ===== ========== ========== ==============================================
Rail  Layer Direction  Straps     First strap (lower or left edge)
===== ===== ========== ========== ==============================================
VDD   M8    horizontal 27         y = 6.704 um, x from 7.424 to 195.232 um
VSS   M8    horizontal 27         y = 1.584 um, x from 2.304 to 193.696 um
VDD   M9    vertical   19         x = 8.480 um, y from 2.151 to 275.409 um
VSS   M9    vertical   19         x = 3.360 um, y from 1.584 to 275.409 um
===== ===== ========== ========== ==============================================

The strap counts and positions are those of the abstract of the release run.
The top connects its grid to these straps. They also run over the keep-out,
which bars only M1 to M7.

The specification holds static IR drop to 3% per rail. Sign-off of the release
run read 1.05% (7.34 mV) on VDD and 1.09% (7.66 mV, at the even inbound line
buffer macro) on VSS, with every M9 pin shape held at the supply. The figure
is an estimate, because the SRAM macros have typical views only and their
power is set by the specification's estimates:

========================== ====== ===================== ========================
Macro                      Count  Power each (estimate) Use
========================== ====== ===================== ========================
``fakeram_256x64``         4      3.0 mW                Bias cache data
``fakeram7_256x32``        4      2.0 mW                Bias cache tags
``fakeram7_64x256``        4      4.0 mW                Line buffers
========================== ====== ===================== ========================

Sign-off loads each macro with its Liberty power plus that estimate (5.4 mW
for a data macro, 4.4 mW for a tag macro and about 6.5 mW for a line buffer
macro) and the cells with their power on the testbench's sustained workload at
the typical corner. That is 107.2 mW for the block, 65.3 mW of it in the
macros, release run. The top's own drop from its bumps to these pins adds to
the block's figure.

Clocks
------

``clk`` (1.176 ns) and ``ring_clk`` (10 ns) are asynchronous to each other and
enter on the south edge. In scan shift both run at 10 ns. Each has its own
tree, built with the block, and the top balances its clock to the insertion
delay below. The SRAM clock pins hang on the register tree.

The insertion delay depends on how the top drives the pin, because the ``clk``
pin carries 12.6 fF (8.1 fF on ``ring_clk``) to the root of the tree, as the
SS model gives them. A ``BUFx2_ASAP7_75t_L`` at the pin, the driver of the
block's own constraints, adds 40.6 ps to the mean at SS, 25.2 ps at TT and
17.1 ps at FF (release run).

The table gives the insertion delay from the pin to the clock pins of the
flops, in ps, release run. Each sink counts with the middle of its early and
late arrival, so the 5% derates cancel. The first four columns start from an
ideal edge at the pin, as the timing model does. Port registers are the flops
that an interface port reaches or that drive one. ``make views`` writes the
table again in ``views/dcoh_<corner>_clocks.rpt``, with the SRAM clock pins in
a row of their own.

============ ====== ======= ===== ======= =============== ===================
Clock        Corner Minimum Mean  Maximum Port registers, Mean behind BUFx2
                                          mean
============ ====== ======= ===== ======= =============== ===================
``clk``      SS     295.9   324.5 373.5   317.6           365.1
``clk``      TT     222.6   246.2 280.5   242.4           271.4
``clk``      FF     180.2   201.1 227.8   199.0           218.2
``ring_clk`` SS     102.0   105.6 111.9   108.7           139.6
``ring_clk`` TT     76.8    79.9  85.2    82.3            101.4
``ring_clk`` FF     62.0    64.9  69.7    67.0            79.1
============ ====== ======= ===== ======= =============== ===================

The last column equals sign-off's mean clock arrival of the same run (365.1
ps at SS). The spread over the ``clk`` flops is 77.6 ps at SS on this measure;
the project's skew script, which takes the late arrival with the derate, reads
82.3 ps over flops and 165.9 ps with the SRAM clock pins, whose ideal-edge
arrival at SS runs from 220.4 ps (mean 310.9 ps) in the same report. The
80 ps skew target is one of the open items. The latest flops sit behind a few
late leaves, so the port registers' mean lies a little below the mean of all
flops.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes two flops
of ``reset_sync`` in its own clock and is then synchronous inside the block, so
its clock must run during the reset.

============== ============ ============================= ===================================
Reset          Clock        Minimum length                What it clears
============== ============ ============================= ===================================
``rst_n``      ``clk``      64 ``clk`` cycles (75 ns)     Every ``clk`` unit, the credits and
                                                          the ring access in flight
``ring_rst_n`` ``ring_clk`` 8 ``ring_clk`` cycles (80 ns) The ring node
============== ============ ============================= ===================================

The lengths are the interface note's. Within them the transaction layer, the
memory controller and the device fabric must drop every transfer that they
have outstanding with the block. The transaction layer must reset its credit
counters together with ``rst_n``, because the block starts again from zero
credits and returns its initial credits after the reset. The constraints bound
both reset pins to 1.176 ns in ``func`` and 10 ns in ``shift``, from the pin to
the synchronizer, without clock latency and without a hold check.

Port budgets
------------

The block was closed to these budgets, which sign-off holds the constraints
to. A delay counts from the mean arrival of the clock at the block's
registers, so the top's part of a path is measured from that instant too.
Every minimum delay is 0. Uncertainty is 35 ps for setup and 8 ps for hold,
with 5% derates early and late and 10% on the SRAMs.

=================================================== ============ ========== =========== ====
Ports                                               Clock        Input (ps) Output (ps) Load
=================================================== ============ ========== =========== ====
``cxl_*`` (west)                                    ``clk``      410        410         4 fF
``mem_*`` (east)                                    ``clk``      530        530         8 fF
``dev_*`` (north)                                   ``clk``      590        590         8 fF
``ring_in_*``, ``ring_out_*`` (south)               ``ring_clk`` 4,500      4,500       8 fF
``scan_en``, ``scan_in*``, ``scan_out*``, ``func``  ``clk``      588        588         8 fF
``scan_en``, ``scan_in*``, ``scan_out*``, ``shift`` ``clk``      5,000      5,000       8 fF
``scan_out[15]``, ``shift``                         ``ring_clk``            5,000       8 fF
=================================================== ============ ========== =========== ====

The driver is ``BUFx2_ASAP7_75t_L`` on every input, the clocks and resets
included. In scan shift the interfaces keep their functional budgets with both
clocks at 10 ns. Chain 15 ends on ``ring_clk`` flops, so in scan shift
``scan_out[15]`` counts from the ``ring_clk`` registers and the other scan
outputs from the ``clk`` registers.

Timing model
------------

Each model is written by the timer in a session with only its corner loaded,
from the final database, the corner's parasitics and the functional
constraints without their driving cells (a driving cell at the pin would be
counted into every arc). It holds, for every interface input, setup and hold
arcs to the rising edge of its clock, for every output a clock-to-output arc
as a table over the load, the input capacitance of every pin, and the minimum
and maximum insertion delay of ``clk`` and ``ring_clk`` as clock tree path
arcs. Every port is registered inside the block, so the model has no arc from
an input to an output.

No port path starts or ends on an SRAM macro (``make views`` counts them,
release run). The macros' typical-only views therefore shape no arc of the
model, and the models say so in their ``comment`` attribute. A model at a
corner where a port path reached a macro would say there that those arcs are
estimates.

The model leaves out:

- every path inside the block, the crossing between ``clk`` and ``ring_clk``
  and every SRAM path. The block closes them alone: sign-off of the release
  run read +2.5 ps of setup at SS and +1.9 ps of hold at FF,
- the 5% derates, the 10% on the SRAMs and the clock uncertainty, which the
  top applies to the arcs as to its own cells,
- the drivers and loads of the block's constraints. Arcs start from an ideal
  edge at the pin, so the top's own transition at the clock pin moves the
  insertion delay (see Clocks),
- scan shift. The functional mode holds ``scan_en`` low, so ``scan_en`` and
  ``scan_out`` have no arcs, and ``scan_in`` has only the checks at the first
  flop of its chain. Scan timing at the top uses ``dcoh.v``, the parasitics
  and ``dcoh_shift.sdc`` (see Scan),
- the reset exceptions. ``rst_n`` and ``ring_rst_n`` get a setup arc like any
  input and no hold arc, while the block's constraints bound them without clock
  latency,
- the 23 inputs that the block ignores and the 24 outputs that it ties (the
  meta fields, the upper CQID bits and the other fixed fields of the interface
  note), which get no arc,
- power, leakage and noise.

Setup and hold are signed off at SS and FF. The TT model serves the top's
typical analysis.

Keep-out
--------

The north-east corner of the die, from (178.234, 257.560) to (198.234,
277.560) um, is kept for the chip's thermal and process monitor. The block has
no cells there and no routing on M1 to M7. The abstract leaves the corner out
of its outline (``OVERLAP`` shapes cover the rest of the die) and out of every
obstruction, so the top's placer can put the monitor there and its router can
reach the monitor's pins. The corner is free for the monitor and for nothing
else of the top. No pin of the block stands within 2 um of it. The block's M8
and M9 supply straps run over it.

The kit's technology LEF has its ``OVERLAP`` layer commented out, and a reader
then drops the outline with a warning (OpenROAD ODB-0176). The top's
technology LEF must define that layer (``LAYER OVERLAP TYPE OVERLAP``), as the
read-back of ``make views`` does in a copy of the kit's file.

Reserved tracks
---------------

Every fourth M6 and M7 track stays empty across the block for the
accelerator's network-on-chip and clock spine. M6 runs horizontally and M7
vertically, both at a 0.064 um pitch with the first track 0.016 um from the
block's origin. The reserved tracks are the fourth of each group, with centres
at 0.208 + 0.256 k um (y on M6, x on M7): 1,084 on M6 and 774 on M7, release
run. ``make rules`` counted no wire, via, strap or pin of the block on them in
that run.

The abstract obstructs M6 and M7 everywhere else, so the openings are free to
any net of the top unless the top's flow keeps them for those two. Each opening is 0.096 um
wide, centred on its track, and reaches the wire edges of the neighbouring
tracks. The obstructions carry a design rule width of 0.032 um, so the top's
router keeps 0.032 um between its wire on a reserved track and the block's
metal on the neighbouring tracks. Note that the block's M6 and M7 supply straps
(0.16 um wide) sit on the three free tracks of some groups, 0.032 um from the
reserved tracks on either side. The kit's rule deck accepts that spacing, but
the technology LEF asks 0.072 um beside metal wider than 0.033 um, so a router
that ignores the design rule width sees those openings as closed.

The top keeps the pattern only with the placement given under Outline and
placement.

Manufacturability rules
-----------------------

The product's three rules hold on the top as they do on the block:

- Clock nets above the leaf buffers route on M6 and M7 only.
- Cells with five or more signal pins, every scan flop included, keep one site
  of padding on each side.
- Every fourth M6 and M7 track stays empty across the block.

One script counts the violations of each on a routed database:
``scripts/rule_clock_layers.tcl``, ``scripts/rule_padding.tcl`` and
``scripts/rule_reserved_tracks.tcl``. They run from the root of this
repository, which gives them the layers, the track pattern and the padding
(``flow/settings.tcl``). OpenROAD passes no arguments to a script, so the
database is named by ``CHECK_DB`` on the command line, or by ``RULES_DB`` to
run all three:

.. code-block:: sh

   make rules RULES_DB=/path/to/top.odb
   CHECK_DB=/path/to/top.odb FLOW_HOME=/opt/orfs/flow \
       openroad -no_init -exit scripts/rule_padding.tcl

Each prints its figures with PASS or MISS and exits with 1 on a miss or when it
can't read what it needs. ``make rules-fail`` shows each script failing on a
database with one violation added. On a top database note that:

- the clock rule follows the trees from the ports named ``clk`` and
  ``ring_clk``, stops with an error where the database has no such port, and
  sees only nets whose wires are in the database, so a block read as its
  abstract contributes nothing,
- the reserved-track rule counts the track pattern from the database's own
  origin over the whole die, and every net on a reserved track counts, the
  top's network-on-chip and clock spine included.

Scan
----

The block has 16 chains, chain *i* from ``scan_in[i]`` to ``scan_out[i]``,
stitched by placement. Shift runs at 10 ns on both clocks with ``scan_en``
high. ASAP7 scan flops have only an inverted output, so each flop inverts its
neighbour's bit, and a chain of odd length returns its stream inverted.
``scan_out`` is the chain's last bit ANDed with ``scan_en``, so it stays low in
the functional mode.

========================================== ====== ================================
Chains                                     Flops  ``scan_out`` against ``scan_in``
========================================== ====== ================================
0, 1, 2, 3, 6, 7, 8, 9, 10, 11, 12, 13     1,538  Same polarity
4, 5, 14, 15                               1,539  Inverted
========================================== ====== ================================

Chain 15 ends with the 224 ``ring_clk`` flops, behind a lockup latch
(``scan_lockup_15_0``, a ``DLLx1``) on the clock of the flop before it.
``dcoh_shift.sdc`` times the two trees as one test clock, with hold, so the
latch into the first ``ring_clk`` flop and the last ``ring_clk`` flop to
``scan_out[15]`` are checked like any other scan path. Its one crossing
exception removes the hold check from ``ring_clk`` into the ``D`` inputs of
the core's ring capture flops (``registers.request_sync_stage.first_stage``
and ``registers.held_*``), which carry no data while ``scan_en`` selects
``SI``. In the functional mode the crossing exceptions between the clocks also
cover the two scan paths. The
scan ports sit on the south edge: ``scan_in`` from 0.8 to 2.2 um,
``scan_en`` at 3.9 um and ``scan_out`` from 136.1 to 140.1 um. The chain
lengths come from the flow's scan report of the release run, and the shift
simulation of its final netlist (``make scan-shift``) passes on all 16 chains.

The kit's Liberty puts a ``when`` condition on the clock arcs of the clock
gates (``ICGx*``), and OpenSTA then passes no edge through a gate whose ``SE``
is held high. With the shift constraints and the kit's libraries, 12,785 of
the 24,597 register clock pins stay unclocked (run of 3925c9f), so their shift
paths go untimed, and the reference register of ``dcoh_shift.sdc`` was chosen
among the clocked ones. Sign-off times shift on a copy of the sequential
libraries without that condition, and the top's shift analysis needs the same.

Levels
------

The block is one level (flat), so flat timing across a hierarchy has nothing
to judge inside it. The sharing of the IR-drop limit between levels likewise
has nothing to judge inside it. The top-level owner's own drop adds to the
block's figure.
