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

![Layout](runs/detailed_route_hold_cell_reach.png)

The picture is the detailed route of the whole run of commit b54fbd0 (runs/full_run_b54fbd0.rst), before fill.

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, and the notes for the top-level owner in
`doc/integration.rst`.

## Status

The block is **not signed off**, and release 1.0 has not been made: it waits
for a run that gives SIGNOFF PASS. The hand-off views, the integration notes
and the second fixed latency are ready (below).

The figures below come from the whole run of commit b54fbd0 unless a row says
otherwise (runs/full_run_b54fbd0.rst). Its stages ran with `make` from
synthesis in a worktree of their own whose flow, constraint, RTL and bench
files are those of b54fbd0: the floorplan to global routing at
`FLOW_THREADS=8`, and detailed routing, the ECO, fill and GDS at 12. Then
`signoff run --record` (signoff 1.6d), `make views` and the project's scripts
ran side by side on its final database; its figures are in
`runs/signoff.csv`. In that folder the sign-off had no locked limits to
compare, so its lock check did not apply; the lock check passed in the run of
9009878 (runs/full_run_9009878.rst). The commits after b54fbd0 change records
and documents.

Sign-off of that run ended in SIGNOFF FAIL with 21 checks passed. Open:
slack, electrical, clocks. routing, drc and lvs pass on their own items (they
failed only on pending rows that the run of 9009878 had already shown empty,
and which are removed). Every miss stands in `signoff/pending` with its figure
and cause.

Against the run of 52c849d: the first hold repair uses HB4xp67, one cell per
CXL input port where five BUFx2 stood, and a hold cell whose output net spans
more than 10 um becomes a BUFx2. The pin channel west of the even inbound
macro holds 4,290 cells instead of 5,408, and the router ended with no
violation after 8 passes (372 after 20). A copy of the `engine.bi_clk` gate
for its far registers removed the `bi_addr` hold misses, and the stop-slot
pick of the tracker left the worst setup paths. Setup after extraction is
-20.6 ps (-43.0), hold -8.5 ps at FF (-35.7), and 91 pins miss the slew limit
at SS (77). The run of 9009878, without the rule for long hold-cell nets,
ended at -138.6 ps of setup through a hold cell that drove 21.4 fF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate | 100% | 100 | bench `test=workload`, whole run (b54fbd0) |
| Inbound line rate | 100% | 100 | bench `test=workload`, whole run (b54fbd0) |
| Outbound line rate | 100% | 100 | bench `test=workload`, whole run (b54fbd0) |
| Host read latency, host-bias hit | at most 8 cycles | 7 (8 with a bias fill pending, 45 on a bias miss) | bench `test=latency`, whole run (b54fbd0) |
| Compare latency | a new address compared with every entry in the cycle it arrives | 0 cycles; fails on its case (-1) | bench `test=latency`, whole run (b54fbd0); `make compare-latency-fail` |
| Coverage, all runs | 90% of lines and of branches | 3 of 3 items pass (99.3% of lines, 95.6% of branches) | whole run (b54fbd0); also in `make ci` |
| Mutants caught | 85% of all, 70% in control | 30 of 30, 20 of 20 (3 proved equivalent, 1 set aside) | whole run (b54fbd0); also in `make ci` |
| Size | about 50,000 instances (locked 100,000, sign-off bar 150,000 synthesized) | 103,580 synthesized, 137,411 placed before fill (miss; by unit in doc/plan.rst, Size) | whole run (b54fbd0) |
| Outline | 1.4 times as tall as wide, fixed at RTL freeze | 198.234 x 277.560 um die, 55,021.8 um2 (goal `die_area_um2`) | whole run (b54fbd0) |
| Starting utilization | 52% | 52.04% | floorplan check in `make targets`, whole run (b54fbd0) |
| Setup, SS, 5% OCV, 35 ps | met at sign-off | -20.6 ps after the ECO (-20.6 before), 36 endpoints, the inbound byte-enable slot select to `inbound_beat_byte_en` (miss) | whole run (b54fbd0) |
| Hold, every corner | met at sign-off | -8.5 ps at FF (40 endpoints), -0.2 ps at TT (1), met at SS (miss) | whole run (b54fbd0) |
| Slew and capacitance | within the limits | 91 pins over the slew limit at SS (worst 0.50 ns), 21 at TT, 14 at FF; capacitance within its limit (miss) | whole run (b54fbd0) |
| Core clock skew | 80 ps | 162.9 ps with SRAM clock pins, 91.8 ps over flops (miss) | `scripts/target_clock_skew.tcl` on `final.spef`, whole run (b54fbd0) |
| Port registers around their mean | within 25 ps | 32.8 ps (miss); no port register behind a clock gate | same run |
| SLVT share | at most 35% | 1.38% | `scripts/target_slvt.tcl`, whole run (b54fbd0) |
| Static IR drop | 3% per rail | 1.12% on VDD, 1.10% on VSS | whole run (b54fbd0) |
| Port skew and clock-pin slew (clocks check) | 58.8 ps at SS; 60 ps at TT | 36.5 ps; 124.08 ps on 2 pins (miss) | whole run (b54fbd0) |
| Power | (no limit) | 107.4 mW | whole run (b54fbd0) |
| Padding of cells with five or more signal pins | no violation | 0 | `make rules`, whole run (b54fbd0) |
| Reserved M6 and M7 tracks | empty | 0 wires, vias, shapes or pins | `make rules`, whole run (b54fbd0) |
| Clock nets above the leaf buffers on M6 and M7 only | no violation | 280 nets with 363.57 um off M6 and M7 (miss; 522.70 um on 52c849d) | `make rules`, whole run (b54fbd0) |
| Global route overflow | none | 0 on all three routes | whole run (b54fbd0) |
| Detailed route | no violation | 0 after 8 rounds; routing, drc and lvs pass their own items | whole run (b54fbd0) |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass on the global placement | `signoff run --early` in `make ci`, clean clone of cbf2207 |
| Scan chains | 16, stitched by placement | 16 of 1,538 to 1,539 bits, scan_out gated by scan_en (AND2x6) behind a port buffer; shift simulation passes 16 of 16 chains on the final netlist and fails on its case | `make scan-shift`, `make scan-shift-fails`, whole run (b54fbd0) |
| Four-state simulation after reset | no unknown control output | none unknown; fails on its case | `make xsim`, `make xsim-fail`, whole run (b54fbd0) |

The block is one flat level, so flat timing across a hierarchy and the
sharing of the IR-drop limit between levels have nothing to judge here. The
top-level owner's own drop to the M9 pins adds to the block's figure.

### Closed

- The locked limits, the design description and the outline of the RTL freeze
  (the `die_area_um2` goal).
- All 15 bench runs with the rate and latency figures above, the compare
  latency with its failing case, coverage and every drawn mutant caught;
  gate-level simulation of the final netlist (gatesim) passes. Headers
  stopped by a conflict and replayed from their stop slots are checked in
  the snoop run, which fails on a copy that drops an opcode bit there
  (`make stop-replay-fail`).
- The rtl check (6 of 6), with the register copies of the device response
  slots kept apart in synthesis (`flow/synth.tcl`, by the `_copy` in their
  names, since yosys-slang drops the keep attribute).
- Routing, drc and lvs: no router violation after 8 passes, and both
  sign-off checks pass their own items. The pin channel west of the even
  inbound macro, which held all the violations of earlier runs, now holds one
  HB4xp67 hold cell per CXL input port instead of five BUFx2, and a hold cell
  whose output net spans more than 10 um after the first repair call becomes
  a BUFx2.
- Static IR drop (1.12% and 1.10%), equivalence, crossings, parasitics,
  corners, macros, grid, placement, structure, power, size, sdc.
- The `bi_addr` hold misses: their clock gate has a copy for its far
  registers.
- Global routing without overflow on all three routes, the third after a
  slew and setup repair that follows the hold buffers.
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

- Setup (-20.6 ps at SS, 36 endpoints): the worst path runs from the inbound
  byte-enable slot select through two high-fanout buffer trees and a chain of
  OA211 gates, and its last AO21x1 drives 9.4 fF; on the route of 9009878 the
  beat select `inbound_buffer.beat_odd_q[2]` led the misses in the same way.
  The ECO swaps thresholds only, and its own global route showed no miss to
  swap for.
- Hold (-8.5 ps at FF, 40 endpoints; -0.2 ps at TT): scan and data inputs
  whose 5 ps margin, set on the placement estimate, the extraction did not
  keep.
- Slew: 91 pins at SS (worst 0.50 ns) on long nets that the slew repair,
  which works on the global route's estimate with a 20% margin, passed. The
  buffer ECO of commit 4ab24b5 repairs on the extraction and routes only the
  changed nets, but its detailed route stops on pins without access points
  (DRT-1231), and routing the stopping nets again from its checkpoint, each
  attempt in a session of its own, stopped on new pins three times
  (runs/eco_incremental_route.rst).
- Clocks: 2 clock pins over the slew limit (124.08 ps at TT against 60), the
  worst a register that the tree builder leaves on a level-2 net of the
  inbound skid clock.
- The project's skew target: 162.9 ps with the SRAM clock pins (91.8 ps over
  flops) against 80 ps, and the port-register spread 32.8 ps against 25 ps.
- Trunk layers: 280 nets with 363.57 um off M6 and M7. Global routing holds
  them all on M6 and M7, and the detailed router, which has no layer range
  per net, moves wire down near pins (runs/trunk_layers_71b506b.rst).
- The block is about 3 times the planned 50,000 instances (doc/plan.rst,
  Size). The locked `cells` of 100,000 lets the sign-off size check pass
  anyway, so the miss stands under the project's own key `instances`.
- The locked limits hold no entry for the SLVT share, the core clock skew or
  the starting utilization, which the specification sets; the project's own
  scripts measure them (`make targets`).
- Release 1.0: the release run from a clean clone and `signoff run --release`
  wait for a signed-off layout.
- The bench leaves some of the stop-slot replay unobserved: the order among
  pools that all have room (the specification leaves it free), a snoop ready
  in the same cycle as host or device headers, the RwD data slot bits, and
  snoop type bit 2, snoop opcode bits above the defined codes and device
  opcode bit 3, which the ports never carry.
- For a request with an unsupported opcode that also fails decoding, the
  reference model logs error code 2 and the RTL code 1; the interface
  specification does not say which comes first, and the bench avoids the
  case.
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
| `make ci` | The test command that `.ci/run` calls (15 min 52 s in a clean clone of 2502282 with an empty HOME at `FLOW_THREADS=8`, rc 0; 15 min 41 s on 865aeb8): sign-off of lock, design, bench, mutants and coverage, the compare-latency, stop-replay and size-table failing cases, the flow through global placement, `signoff run --early` on that database, and the floorplan check with its failing cases |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `scan`, `cts`, `global_route`, `detailed_route`, `eco`, `final`, `gds` | One flow stage each, saved under `build/dcoh/`, rerun only when the content of its inputs changes |
| `make views` | Hand-off views from the final database into `build/dcoh/views`: LEF abstract, timing model at SS, TT and FF (one corner a session), netlist, SPEF of each corner, standalone SDC of each mode, clock insertion delays, pin map, GDS, and a read-back of the LEF and models |
| `make signoff` | Every stage to GDS, the whole `signoff run`, the views on its parasitics, then the project's own scripts and their failing cases; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make rules`, `make targets` | Rule scripts (trunk layers, padding, reserved tracks) and target scripts (SLVT share, clock skew and port-register spread, starting utilization) on `RULES_DB` and `TARGETS_DB`, by default `final.odb`; `rules-fail` and `targets-fail` show each failing on its case |
| `make scan-shift` | Scan shift simulation (Verilator) through every chain of `SCAN_NETLIST`, by default `final.v`; `scan-shift-fails` breaks chain 5 |
| `make xsim` | Four-state Icarus simulation of the RTL after reset; `xsim-fail` removes one reset |
| `make stop-replay-fail` | The bench in a copy of the checkout whose tracker drops the top opcode bit of a header replayed from a stop slot (tests/cases/stop_replay_opcode_lost.patch); the snoop run must fail |
| `make compare-latency-fail` | The bench in a copy of the checkout whose tracker hides a new entry for a cycle (tests/cases/compare_new_entry_hidden.patch); it must fail the compare latency |
| `make size` | Cells, flops and area by unit of `SIZE_NETLIST`, by default `synth.v`; `size-fail` shows it failing on an unparsed line |
| `make floorplan-check` | The floorplan and scan-target check on `place.odb`, or on `CHECK_DB` |
| `make image IMAGE_STAGE=cts` | The layout picture of a stage's database |
| `make model` | The Murphi models (rumur), outside CI |
| `signoff run signoff/dcoh.toml` | The whole sign-off; `-D stage=global_route` reads that stage's database in place of the final one |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
