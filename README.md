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

![Detailed route](runs/detailed_route_14_rounds.png)

The picture is the detailed route of runs/full_run_3925c9f.rst (commit 3925c9f), before fill.

The specification is in `doc/plan.rst` and `doc/interface.rst`, and the review
table in `doc/design_review.rst`.

## Status

The block is **not signed off**. The RTL is frozen at commit e00ebad, and the
outline with it (doc/plan.rst, RTL freeze): a die of 198.234 x 277.560 um.

`make signoff SIGNOFF_FLAGS=--record` ran on commit 3925c9f from synthesis
through scan, the clock tree, global and detailed routing, the ECO stage, fill,
extraction, GDS, the hand-off views, the whole `signoff run` and the project's
own scripts (`FLOW_THREADS=4` to global routing, 12 after). Global routing has
no overflow. The detailed router stops at its cap of 14 rounds with 333
violations, 325 of them in the inbound line buffers' west channel
(runs/full_run_3925c9f.rst). The run's figures are in `runs/signoff.csv`, which `signoff run --record` wrote.

Sign-off of that run (signoff 1.6d) ended in SIGNOFF FAIL with 19 checks
passed and 5 not applicable. The two failures, parasitics and record, were
pending rows that nothing failed under any more, and both rows are removed.
Open (pending): rtl, routing, ir, drc, lvs, slack, clocks, electrical. Every
miss stands in `signoff/pending`.

All figures below come from that run unless the row says otherwise. Rule and
target figures come from `make rules` and `make targets` on its final
database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate | 100% | 100 | bench `test=workload`, whole run (3925c9f) |
| Inbound line rate | 100% | 100 | bench `test=workload`, whole run (3925c9f) |
| Outbound line rate | 100% | 100 | bench `test=workload`, whole run (3925c9f) |
| Host read latency, host-bias hit | at most 8 cycles | 7 (8 with a bias fill pending, 45 on a bias miss) | bench `test=latency`, whole run (3925c9f) |
| Coverage, all runs | 90% of lines and of branches | 99.2% of lines, 95.4% of branches | whole run (3925c9f); also in `make ci` |
| Mutants caught | 85% of all, 70% in control | 100% (30 of 30), 100% (20 of 20) | whole run (3925c9f); also in `make ci` |
| Size | about 50,000 instances (locked 100,000, sign-off bar 150,000 synthesized) | 104,912 synthesized, 141,136 after global routing (miss) | whole run (3925c9f) |
| Setup, SS, 5% OCV, 35 ps | met at sign-off | -93.8 ps after the ECO (-122.5 before), 515 endpoints | whole run (3925c9f) |
| Hold, both corners | met at sign-off | -45.2 ps at FF, 2,258 endpoints (not repaired on the routed database) | whole run (3925c9f) |
| Starting utilization | 52% | 52.2% | floorplan check in `make targets`, whole run (3925c9f) |
| Outline | 1.4 times as tall as wide, fixed at RTL freeze | 198.234 x 277.560 um die, 55,021.8 um2 | doc/plan.rst, RTL freeze (e00ebad); also the whole run (3925c9f) |
| Core clock skew | 80 ps | 182.2 ps with SRAM clock pins, 95.1 ps over flops (miss) | `scripts/target_clock_skew.tcl`, whole run (3925c9f) |
| Port registers around their mean | within 25 ps | 62.0 ps (miss); no port register behind a clock gate | same run |
| SLVT share | at most 35% | 1.68% | `scripts/target_slvt.tcl`, whole run (3925c9f) |
| Padding of cells with five or more signal pins | no violation | 0 | `make rules`, whole run (3925c9f) |
| Reserved M6 and M7 tracks | empty | 0 wires, vias, shapes or pins | `make rules`, whole run (3925c9f) |
| Clock nets above the leaf buffers on M6 and M7 only | no violation | 529 nets with 4,044.72 um off M6 and M7 (miss) | `make rules`, whole run (3925c9f) |
| Global route overflow | none | 0 on both routes | whole run (3925c9f) |
| Detailed route | no violation | 333 after the cap of 14 rounds (miss) | whole run (3925c9f) |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass on the global placement | `signoff run --early` in `make ci` (3925c9f) |
| Scan chains | 16, stitched by placement | 16 of 1,536 to 1,537 flops, one lockup latch, scan_out gated by scan_en; shift simulation passes 16 of 16 chains on the final netlist and fails on its case | `make scan-shift`, `make scan-shift-fails` on the final netlist, whole run (3925c9f) |
| Four-state simulation after reset | no unknown control output | none unknown in 199 cycles, on the frozen RTL; fails on its case | `make xsim`, `make xsim-fail`, whole run (3925c9f) |
| Static IR drop | 3% per rail | 3.92% on VDD, 3.34% on VSS at the bias cache's way-1 tag macro (miss) | whole run (3925c9f) |

### Closed

- The locked limits and the design description.
- All 15 bench runs, with the rate and latency figures above, coverage and
  every drawn mutant caught, in CI; gate-level simulation of the final
  netlist (gatesim) passes.
- The protocol models (`make model`, run outside CI), with the cap of flip
  lines and review row 18; every known-bad variant fails one run.
- RTL freeze and the outline.
- Scan stitching with its shift simulation and failing case, the rule and
  target scripts with their failing cases, and the four-state simulation.
- Global routing without overflow, before and after repair.
- Padding and reserved tracks: no violation on the routed block.
- `make signoff` runs from synthesis to the whole sign-off run and the
  project's scripts, and its figures are recorded in `runs/signoff.csv`.
- The ECO stage keeps every wire and the router's patches (parasitics passes,
  lvs has no open). The die-wide corner-spacing and minimum-area markers of
  the earlier run came from an ECO database written after extraction.

### Open

- Detailed routing stops at its cap with 333 violations, 325 of them in the
  inbound line buffers' west channel, where the macro's pin edge and the west
  data pins share 20 um. The router's 41 LVS shorts and the 26 DRC markers
  are there too. Keeping the west pins below the buffers overflowed the
  global route (runs/pre_route_variants.rst), so the channel has to grow or
  the router needs more rounds (it still removed a quarter a round at 14). A
  28 um channel routes globally without overflow but left -205.2 ps of hold on
  the route, which is not traced yet.
- The ECO stage can only swap threshold flavours. Hold buffers would need a
  reroute, and the router did not take back the changed nets with every
  other wire kept (6.6 million violations after one round). Setup -93.8 ps
  and hold -45.2 ps at FF (2,258 endpoints) remain, so hold needs more margin
  before detailed routing. A 40 ps margin halved the hold miss on the global
  route for 17 more buffers (runs/pre_route_variants.rst, not routed further).
- The rtl check fails because synthesis widens and renames ten register
  arrays and folds flops that always load a constant
  (runs/rtl_check_diagnosis.rst). The synthesis that passes the check adds
  849 flops, which either grow the frozen outline or take the starting
  utilization to 53.7% (runs/pre_route_variants.rst).
- The plan's double-width trunk rule can't be drawn in this kit, so the rule
  doubles the spacing only. Trunk nets still leave M6 and M7 in detailed
  routing (529 nets), since only the global router holds them there.
- Clock skew, port-register spread, clock-pin slew at TT and port skew miss
  (the clocks check). The causes found so far are one leaf behind a long wire
  (bias.check_data, 630 ps against a mean of 452 ps at SS), late gated groups
  and SRAM clock pins hung high in the tree
  (runs/clock_tree_obstruction_aware.rst).
- Slew: 334 pins over the limit at SS, worst 0.48 ns, and the 16 scan_out
  ports have no port buffer after their AND gate. Static IR drop is 3.9% on
  VDD at the bias cache's way-1 tag macro.
- The block is about 2.8 times the planned 50,000 instances. The locked
  `cells` of 100,000 lets the sign-off size check pass anyway, so the miss
  stands in `signoff/pending` under the project's own key `instances`.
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
| `make ci` | The test command that `.ci/run` calls (15 minutes in a clean clone of 4783487 with an empty HOME, `FLOW_THREADS=4`): sign-off of lock, design, bench, mutants and coverage, the flow through global placement, `signoff run --early` on that database, and the floorplan check with its failing case |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `scan`, `cts`, `global_route`, `detailed_route`, `eco`, `final`, `gds` | One flow stage each, saved under `build/dcoh/`, rerun only when the content of its inputs changes |
| `make views` | Hand-off views from the final database: LEF, Liberty at each corner, netlist, SPEF, SDC of each mode, GDS |
| `make signoff` | Every stage to GDS and the views, the whole `signoff run`, then the project's own scripts and their failing cases; `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make rules`, `make targets` | Rule scripts (trunk layers, padding, reserved tracks) and target scripts (SLVT share, clock skew and port-register spread, starting utilization) on `RULES_DB` and `TARGETS_DB`, by default `final.odb`; `rules-fail` and `targets-fail` show each failing on its case |
| `make scan-shift` | Scan shift simulation (Verilator) through every chain of `SCAN_NETLIST`, by default `final.v`; `scan-shift-fails` breaks chain 5 |
| `make xsim` | Four-state Icarus simulation of the RTL after reset; `xsim-fail` removes one reset |
| `make floorplan-check` | The floorplan and scan-target check on `place.odb`, or on `CHECK_DB` |
| `make image IMAGE_STAGE=cts` | The layout picture of a stage's database |
| `make model` | The Murphi models (rumur), outside CI |
| `signoff run signoff/dcoh.toml` | The whole sign-off; `-D stage=global_route` reads that stage's database in place of the final one |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
