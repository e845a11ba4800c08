# Dawsonite-DCOH

Dawsonite-DCOH is the device coherency engine and HDM decoder of a CXL type-2
accelerator endpoint. It sits between the CXL transaction layer (west) and the
device memory controller (east), with the device fabric on the north edge and
the configuration ring on the south edge. It decodes eight interleaved host
ranges into device addresses, keeps a four-way cache of the page bias table,
orders every request to a line in a conflict tracker, flips pages between host
and device bias, and converts CXL.mem, CXL.cache and device requests into one
another. It is one flat block in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with 12
SRAM macros.

![Layout](runs/detailed_route_leaf_buffers.png)

The picture is the detailed route of the whole run of commit 52c849d (runs/full_run_52c849d.rst), before fill.

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, and the notes for the top-level owner in
`doc/integration.rst`.

## Status

The block is **not signed off**, and release 1.0 has not been made: it waits
for a run that gives SIGNOFF PASS. The hand-off views, the integration notes
and the second fixed latency are ready (below).

The figures below come from the whole run of commit 52c849d unless a row says
otherwise (runs/full_run_52c849d.rst). Its stages ran with `make` in a tree of
their own whose flow files are those of 52c849d: the floorplan to global
routing at `FLOW_THREADS=7`, detailed routing at 8, and the ECO, fill and GDS
at 12 in the working checkout on that build. Then `signoff run --record`
(signoff 1.6d), `make views` and the project's scripts ran side by side on its
final database; its figures are in `runs/signoff.csv`. The commits after
52c849d change records, documents and the pending rows.

Sign-off of that run ended in SIGNOFF FAIL with 22 checks passed and 6 not
applicable. Open: routing, lvs, drc (all in one west channel), slack,
electrical. The clocks check passed every item of its own and failed only on
its pending row, which had nothing left to cover and is removed. Every miss
stands in `signoff/pending` with its figure and cause.

Against the run of 7b02a57: leaf buffers now move to their registers after
the tree is built, which cleared the clock-pin slew (58.549 ps against 60) and
cut the flop skew from 117.1 to 89.6 ps; a second slew repair after the hold
buffers took the slew misses from 314 pins to 77; hold misses fell from -76.7
ps (72 endpoints) to -35.7 ps (56). Setup fell from -28.0 to -43.0 ps. The
CXL pin channel west of the even inbound macro is still 69% full of cells,
most of them the input ports' hold buffers, and all 372 router violations lie
there; without rows in it, or with it 8 um wider, the global route
overflowed (runs/global_route_channel_without_rows.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate | 100% | 100 | bench `test=workload`, whole run (52c849d) |
| Inbound line rate | 100% | 100 | bench `test=workload`, whole run (52c849d) |
| Outbound line rate | 100% | 100 | bench `test=workload`, whole run (52c849d) |
| Host read latency, host-bias hit | at most 8 cycles | 7 (8 with a bias fill pending, 45 on a bias miss) | bench `test=latency`, whole run (52c849d) |
| Compare latency | a new address compared with every entry in the cycle it arrives | 0 cycles; fails on its case (-1) | bench `test=latency`, whole run (52c849d); `make compare-latency-fail` |
| Coverage, all runs | 90% of lines and of branches | 3 of 3 items pass | whole run (52c849d); also in `make ci` |
| Mutants caught | 85% of all, 70% in control | 30 of 30, 20 of 20 | whole run (52c849d); also in `make ci` |
| Size | about 50,000 instances (locked 100,000, sign-off bar 150,000 synthesized) | 103,442 synthesized, 145,978 placed before fill (miss; by unit in doc/plan.rst, Size) | whole run (52c849d) |
| Outline | 1.4 times as tall as wide, fixed at RTL freeze | 198.234 x 277.560 um die, 55,021.8 um2 (goal `die_area_um2`) | whole run (52c849d) |
| Starting utilization | 52% | 52.04% | floorplan check in `make targets`, whole run (52c849d) |
| Setup, SS, 5% OCV, 35 ps | met at sign-off | -43.0 ps after the ECO (-43.0 before), 78 endpoints, `tracker.general_room_q` to `arbiter.replay_header` (miss) | whole run (52c849d) |
| Hold, every corner | met at sign-off | -35.7 ps at FF (56 endpoints), -33.4 ps at TT, -26.4 ps at SS, at the scan inputs of the `bi_addr` port registers behind the gated `engine.bi_clk` (miss) | whole run (52c849d) |
| Slew and capacitance | within the limits | 77 pins over the slew limit at SS (worst 0.60 ns), 13 at TT, 10 at FF (miss) | whole run (52c849d) |
| Core clock skew | 80 ps | 228.4 ps with SRAM clock pins, 89.6 ps over flops (miss) | `scripts/target_clock_skew.tcl` on `final.spef`, whole run (52c849d) |
| Port registers around their mean | within 25 ps | 26.7 ps (miss); no port register behind a clock gate | same run |
| SLVT share | at most 35% | 1.32% | `scripts/target_slvt.tcl`, whole run (52c849d) |
| Static IR drop | 3% per rail | 1.01% on VDD, 1.09% on VSS | whole run (52c849d) |
| Port skew and clock-pin slew (clocks check) | 58.8 ps at SS; 60 ps at TT | 27.3 ps; 58.549 ps | whole run (52c849d) |
| Power | (no limit) | 108.5 mW | whole run (52c849d) |
| Padding of cells with five or more signal pins | no violation | 0 | `make rules`, whole run (52c849d) |
| Reserved M6 and M7 tracks | empty | 0 wires, vias, shapes or pins | `make rules`, whole run (52c849d) |
| Clock nets above the leaf buffers on M6 and M7 only | no violation | 318 nets with 522.70 um off M6 and M7 (miss; 477.36 um on 7b02a57) | `make rules`, whole run (52c849d) |
| Global route overflow | none | 0 on all three routes | whole run (52c849d) |
| Detailed route | no violation | 372 after 20 rounds (miss), all in the channel west of the even inbound macro; LVS 46 shorts and DRC markers there too | whole run (52c849d) |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass on the global placement | `signoff run --early` in `make ci`, clean clone of cbf2207 |
| Scan chains | 16, stitched by placement | 16 of 1,538 to 1,539 bits, scan_out gated by scan_en (AND2x6) behind a port buffer; shift simulation passes 16 of 16 chains on the final netlist and fails on its case | `make scan-shift`, `make scan-shift-fails`, whole run (52c849d) |
| Four-state simulation after reset | no unknown control output | none unknown in 199 cycles; fails on its case | `make xsim`, `make xsim-fail`, whole run (52c849d) |

The block is one flat level, so flat timing across a hierarchy and the
sharing of the IR-drop limit between levels have nothing to judge here. The
top-level owner's own drop to the M9 pins adds to the block's figure.

### Closed

- The locked limits, the design description and the outline of the RTL freeze
  (the `die_area_um2` goal).
- All 15 bench runs with the rate and latency figures above, the compare
  latency with its failing case, coverage and every drawn mutant caught;
  gate-level simulation of the final netlist (gatesim) passes.
- The rtl check (6 of 6), with the register copies of the device response
  slots kept apart in synthesis (`flow/synth.tcl`, by the `_copy` in their
  names, since yosys-slang drops the keep attribute).
- Static IR drop (1.01% and 1.09%), equivalence, crossings, parasitics,
  corners, macros, grid, placement, structure, power, size, sdc.
- Clocks: leaf buffers stand beside their registers, and the clocks check
  passes every item of its own (clock-pin slew 58.549 ps against 60 at TT,
  port skew 27.3 ps); in the run it failed only on its pending row, which is
  removed, and `signoff run --only clocks` on the same database then passed
  16 of 16 items.
- Global routing without overflow on all three routes, the third after a
  slew repair that follows the hold buffers; the bias stack seam (2.16 um
  between its rows) has no violation left.
- Repair margins are given in ps and the hold repair is repeated until it
  meets them (doc/plan.rst, Routing, with the gap table behind the margins).
- Scan stitching with port buffers, the shift simulation and its failing case;
  the rule and target scripts with their failing cases; the four-state
  simulation.
- Padding and reserved tracks: no violation on the routed block.
- The hand-off views (`make views`) and the integration notes
  (doc/integration.rst). The LEF obstructs M6 and M7 except on the reserved
  tracks, which stay open for the top's network-on-chip and clock spine, as
  the requirements keep them.

### Open

Each item has its row in `signoff/pending`.

- West channel (routing, lvs, drc): the CXL pin channel west of the even
  inbound macro holds 5,408 cells, 2,307 of them input-port hold buffers, over
  69% of its area, and all 372 router violations, the LVS shorts and the DRC
  markers lie there. Without rows in it, or with it 8 um wider, the global
  route overflowed (runs/global_route_channel_without_rows.rst). Those input
  paths carry far more hold delay than their check asks for on the clock-tree
  database (+35.8 ps at FF, +117.3 ps at SS on one of them, with five
  buffers); why is not known yet (runs/full_run_52c849d.rst).
- Hold (-35.7 ps at FF, 56 endpoints): the scan inputs of the `bi_addr` port
  registers. Their gate `engine.bi_clk` stands between two groups of
  registers 70 um apart, and the wire to their leaf buffers clocks them about
  74 ps after the launching registers. The gate needs a copy per group.
- Setup (-43.0 ps at SS, 78 endpoints): `tracker.general_room_q` to
  `arbiter.replay_header`, ending in an OR3x1 at 130 ps of slew; the ECO
  swaps thresholds only.
- Slew: 77 pins at SS (worst 0.60 ns). The buffer ECO of commit 4ab24b5
  repairs on the extraction and routes only the changed nets, but its
  detailed route stops on pins without access points (DRT-1231), and routing
  the stopping nets again from its checkpoint, each attempt in a session of
  its own, stopped on new pins three times (runs/eco_incremental_route.rst).
- The project's skew target: 228.4 ps with the SRAM clock pins (89.6 ps over
  flops) against 80 ps, and the port-register spread 26.7 ps against 25 ps.
- Trunk layers: 318 nets with 522.70 um off M6 and M7. Global routing holds
  them all on M6 and M7 since the trunk guide pass, and the doubled spacing is
  dropped (runs/trunk_layers_71b506b.rst); the detailed router has no layer
  range per net.
- The block is about 3 times the planned 50,000 instances (doc/plan.rst,
  Size). The locked `cells` of 100,000 lets the sign-off size check pass
  anyway, so the miss stands under the project's own key `instances`.
- The locked limits hold no entry for the SLVT share, the core clock skew or
  the starting utilization, which the specification sets; the project's own
  scripts measure them (`make targets`).
- Release 1.0: the release run from a clean clone and `signoff run --release`
  wait for a signed-off layout.
- The mutant that survived until 63e35af is caught by a case that hits it in
  one of its 12 timing offsets and chooses its line by the back-invalidate id,
  which the specification leaves free; a change in how ids are given out may
  stop it catching the mutant (it then prints a note).
- One mutant run on a busy machine instrumented another set of mutants and
  failed with no mutant on (runs/mutants_instrumented_set.rst). It happened
  again once with `patience = 3`; the cause has not been found.

## Use

Tools: the installed `signoff` command (the project's sign-off; it is required),
Yosys with `read_slang`, OpenROAD, KLayout (for `make gds`), Verilator 5 (for
`make scan-shift`), Icarus Verilog (for `make xsim`), rumur (for `make model`
only), ImageMagick (for `make image` only), and the ASAP7 platform under
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls (15 min 41 s in a clean clone of cbf2207 with an empty HOME, `FLOW_THREADS=8`, rc 0; 13 min 17 s on d2ca60b): sign-off of lock, design, bench, mutants and coverage, the compare-latency and size-table failing cases, the flow through global placement, `signoff run --early` on that database, and the floorplan check with its failing cases |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `scan`, `cts`, `global_route`, `detailed_route`, `eco`, `final`, `gds` | One flow stage each, saved under `build/dcoh/`, rerun only when the content of its inputs changes |
| `make views` | Hand-off views from the final database into `build/dcoh/views`: LEF abstract, timing model at SS, TT and FF (one corner a session), netlist, SPEF of each corner, standalone SDC of each mode, clock insertion delays, pin map, GDS, and a read-back of the LEF and models |
| `make signoff` | Every stage to GDS, the whole `signoff run`, the views on its parasitics, then the project's own scripts and their failing cases; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make rules`, `make targets` | Rule scripts (trunk layers, padding, reserved tracks) and target scripts (SLVT share, clock skew and port-register spread, starting utilization) on `RULES_DB` and `TARGETS_DB`, by default `final.odb`; `rules-fail` and `targets-fail` show each failing on its case |
| `make scan-shift` | Scan shift simulation (Verilator) through every chain of `SCAN_NETLIST`, by default `final.v`; `scan-shift-fails` breaks chain 5 |
| `make xsim` | Four-state Icarus simulation of the RTL after reset; `xsim-fail` removes one reset |
| `make compare-latency-fail` | The bench in a copy of the checkout whose tracker hides a new entry for a cycle (tests/cases/compare_new_entry_hidden.patch); it must fail the compare latency |
| `make size` | Cells, flops and area by unit of `SIZE_NETLIST`, by default `synth.v`; `size-fail` shows it failing on an unparsed line |
| `make floorplan-check` | The floorplan and scan-target check on `place.odb`, or on `CHECK_DB` |
| `make image IMAGE_STAGE=cts` | The layout picture of a stage's database |
| `make model` | The Murphi models (rumur), outside CI |
| `signoff run signoff/dcoh.toml` | The whole sign-off; `-D stage=global_route` reads that stage's database in place of the final one |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
