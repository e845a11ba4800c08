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

![Layout](runs/detailed_route_incremental_repair.png)

The picture is the detailed route of the whole run of commit 011b80b (runs/full_run_011b80b.rst), before fill.

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, and the notes for the top-level owner in
`doc/integration.rst`.

## Status

The block is **not signed off**, and release 1.0 has not been made: it waits
for a run that gives SIGNOFF PASS. The hand-off views, the integration notes
and the second fixed latency are ready (below).

The figures below come from the whole run of commit 011b80b unless a row says
otherwise (runs/full_run_011b80b.rst). Its stages ran with `make` from
synthesis in the working checkout with an emptied build folder, the
floorplan to global routing at `FLOW_THREADS=8` and detailed routing, the
ECO, fill and GDS at 12; its flow, constraint, RTL and bench files are those
of 011b80b. The commits after it change records and documents, and a53d3c7 puts one
loop of flow/eco.tcl into a procedure: run on the routed database of 011b80b,
that ECO stage chose the same 394 swaps and wrote the same stage report. Then
`signoff run --record` (signoff 1.6d), `make views` and the project's scripts
ran side by side on its final database; its figures are in
`runs/signoff.csv`. The lock check passed.

Sign-off of that run ended in SIGNOFF FAIL with 25 checks passed. Open:
slack (hold -1.2 ps at FF on 5 endpoints) and clocks (one clock pin at 95.49
ps at TT against 60). electrical failed only on its pending row, which
nothing failed under, and the row is removed. Every miss stands in
`signoff/pending` with its figure and cause.

Against the run of b54fbd0: registers that the tree builder leaves on branch
clock nets get a leaf buffer of their own; slew, setup and hold are repaired
on the second global route inside an incremental route, whose setup repair
no longer rebuffers (a rebuffered net lost its hold buffers); and the ECO
chooses threshold swaps on the extracted parasitics. Setup after extraction
went from -20.6 ps to +2.1 ps, hold at FF from -8.5 ps (40 endpoints) to
-1.2 ps (5), the pins over the slew limit at SS from 91 to none, the
clock pins over their slew limit from 2 to 1, and the port-register spread
from 32.8 to 18.2 ps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate | 100% | 100 | bench `test=workload`, whole run (011b80b) |
| Inbound line rate | 100% | 100 | bench `test=workload`, whole run (011b80b) |
| Outbound line rate | 100% | 100 | bench `test=workload`, whole run (011b80b) |
| Host read latency, host-bias hit | at most 8 cycles | 7 (8 with a bias fill pending, 45 on a bias miss) | bench `test=latency`, whole run (011b80b) |
| Compare latency | a new address compared with every entry in the cycle it arrives | 0 cycles; fails on its case (-1) | bench `test=latency`, whole run (011b80b); `make compare-latency-fail` |
| Coverage, all runs | 90% of lines and of branches | 3 of 3 items pass (99.3% of lines, 95.6% of branches) | whole run (011b80b); also in `make ci` |
| Mutants caught | 85% of all, 70% in control | 30 of 30, 20 of 20 (3 proved equivalent, 1 set aside) | whole run (011b80b); also in `make ci` |
| Size | about 50,000 instances (locked 100,000, sign-off bar 150,000 synthesized) | 103,580 synthesized, 138,531 placed before fill (miss; by unit in doc/plan.rst, Size) | whole run (011b80b) |
| Outline | 1.4 times as tall as wide, fixed at RTL freeze | 198.234 x 277.560 um die, 55,021.8 um2 (goal `die_area_um2`) | whole run (011b80b) |
| Starting utilization | 52% | 52.05% (0.5205 in the floorplan check) | floorplan check in `make targets`, `floorplan.rpt`, whole run (011b80b) |
| Setup, SS, 5% OCV, 35 ps | met at sign-off | +2.1 ps after the ECO (-26.7 before, extracted) | whole run (011b80b) |
| Hold, every corner | met at sign-off | -1.2 ps at FF (5 endpoints, scan inputs of `inbound_buffer.skid_a_data_q`), met at TT and SS (miss) | whole run (011b80b) |
| Slew and capacitance | within the limits | none over at any corner (worst 0.2997 ns against 0.32 at SS, 21.19 fF against 23.04) | whole run (011b80b) |
| Core clock skew | 80 ps | 163.2 ps with SRAM clock pins, 80.3 ps over flops (miss) | `scripts/target_clock_skew.tcl` on `final.spef`, whole run (011b80b) |
| Port registers around their mean | within 25 ps | 18.2 ps; no port register behind a clock gate | same run |
| SLVT share | at most 35% | 1.49% | `scripts/target_slvt.tcl`, whole run (011b80b) |
| Static IR drop | 3% per rail | 1.10% on VDD, 1.10% on VSS | whole run (011b80b) |
| Port skew and clock-pin slew (clocks check) | 58.8 ps at SS; 60 ps at TT | 22.7 ps; 95.49 ps on 1 pin (miss) | whole run (011b80b) |
| Power | (no limit) | 107.4 mW | whole run (011b80b) |
| Padding of cells with five or more signal pins | no violation | 0 | `make rules`, whole run (011b80b) |
| Reserved M6 and M7 tracks | empty | 0 wires, vias, shapes or pins | `make rules`, whole run (011b80b) |
| Clock nets above the leaf buffers on M6 and M7 only | no violation | 296 nets with 373.56 um off M6 and M7 (miss; 363.57 um on b54fbd0) | `make rules`, whole run (011b80b) |
| Global route overflow | none | 0 on every route | whole run (011b80b) |
| Detailed route | no violation | 0 after 8 rounds; routing, drc and lvs pass | whole run (011b80b) |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass on the global placement | `signoff run --early` in `make ci`, clean clone of cbf2207 |
| Scan chains | 16, stitched by placement | 16 of 1,538 to 1,539 bits, scan_out gated by scan_en (AND2x6) behind a port buffer; shift simulation passes 16 of 16 chains on the final netlist and fails on its case | `make scan-shift`, `make scan-shift-fails`, whole run (011b80b) |
| Four-state simulation after reset | no unknown control output | none unknown; fails on its case | `make xsim`, `make xsim-fail`, whole run (011b80b) |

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
- Routing, drc and lvs: no router violation after 8 passes, and the three
  sign-off checks pass. The pin channel west of the even
  inbound macro, which held all the violations of earlier runs, now holds one
  HB4xp67 hold cell per CXL input port instead of five BUFx2, and a hold cell
  whose output net spans more than 10 um after the first repair call becomes
  a BUFx2.
- Setup: +2.1 ps at SS after the ECO, which swaps thresholds on the
  extracted parasitics (doc/plan.rst, Routing).
- Electrical: no pin over the slew or capacitance limit at any corner; the
  slew, setup and hold repairs on the second global route run inside an
  incremental route.
- The port-register spread: 18.2 ps around the mean against 25 ps.
- Static IR drop (1.10% and 1.10%), equivalence, crossings, parasitics,
  corners, macros, grid, placement, structure, power, size, sdc.
- The `bi_addr` hold misses: their clock gate has a copy for its far
  registers.
- Global routing without overflow on every route, the last after the
  incremental slew, setup and hold repair that follows the hold buffers.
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

- Hold (-1.2 ps at FF, 5 endpoints): scan paths from
  `inbound_buffer.skid_b_data_q` into the scan inputs of
  `inbound_buffer.skid_a_data_q`, whose gated clock arrives about 40 ps
  later. The launching registers are already RVT and nothing lies between,
  so the ECO's threshold swaps can't slow them further. An ECO that inserts
  buffers and routes only the changed nets (commit 4ab24b5) stopped in its
  detailed route on pins without access points (DRT-1231) in each of three
  attempts (runs/eco_incremental_route.rst).
- Clocks: one clock pin over the slew limit (95.49 ps at TT against 60),
  `bias.write_way[1]`, which the tree builder clustered 30 um from its leaf
  buffer and the leaf's other registers.
- The project's skew target: 163.2 ps with the SRAM clock pins and 80.3 ps
  over flops, against 80 ps. The SRAM clock pins arrive from 279.8 ps, about
  83 ps ahead of the earliest register (registers up to 443.0 ps).
- Trunk layers: 296 nets with 373.56 um off M6 and M7. Global routing holds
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
| `make ci` | The test command that `.ci/run` calls (14 min 58 s in a clean clone of 3b456d1 with an empty HOME at `FLOW_THREADS=8`, rc 0; 15 min 52 s on b4727e7, 16 min 39 s on 0059e1b at `FLOW_THREADS=4`): sign-off of lock, design, bench, mutants and coverage, the compare-latency, stop-replay and size-table failing cases, the flow through global placement, `signoff run --early` on that database, and the floorplan check with its failing cases |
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
