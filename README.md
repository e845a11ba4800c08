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

![Trial route of one round, with fill](runs/detailed_route_first.png)

The picture is the trial route of runs/detailed_route_first.rst (commit 4f9c1c6), routed for one round only.

The specification is in `doc/plan.rst` and `doc/interface.rst`, and the review
table in `doc/design_review.rst`.

## Status

The block is **not signed off**. The RTL is frozen at commit e00ebad, and the
outline with it (doc/plan.rst, RTL freeze): a die of 198.234 x 277.560 um.
The flow runs from synthesis through scan, the clock tree and global routing
on that RTL. Detailed routing does not converge yet: stopped after six of its
64 rounds (two hours), it still had 11,240 violations. The ECO stage and the
hand-off views have not run. To have a first look at extracted timing, the
rule scripts and sign-off, a trial route of one round was taken by hand
through fill, extraction and GDS (runs/detailed_route_first.rst); its figures
are marked "trial route" below and are not flow results.

Flow figures come from `make cts` and `make global_route` on commits 11ad635
and 4f9c1c6 (runs/clock_tree_obstruction_aware.rst, runs/global_route_clean.rst)
and from the trial route of 4f9c1c6. Bench, coverage and mutant figures come
from `signoff run --only lock,design,bench,mutants,coverage` on commit 63e35af.
The whole `signoff run` was started on the trial route (not signed off; it
was stopped before its last checks when the session's time ran out). Passed:
lock, size, placement, structure, design, grid, bench, coverage, crossings,
equiv, parasitics, corners, macros, mutants. Failed: gatesim and, through the
same workload, power and ir (the stitched chains drive scan_out, which the
bench and doc/interface.rst hold low in the functional mode), slack,
electrical, lvs (913 shorts), drc, routing (a one-round route) and rtl (8,253
registers differ from the RTL while equiv passes; not diagnosed). Not reached:
clocks, sdc, constrained, exceptions, goals, faults, record, levels. Each
stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate | 100% | 100 | bench `test=workload` |
| Inbound line rate | 100% | 100 | bench `test=workload` |
| Outbound line rate | 100% | 100 | bench `test=workload` |
| Host read latency, host-bias hit | at most 8 cycles | 7 (8 with a bias fill pending, 45 on a bias miss) | bench `test=latency` |
| Coverage, all runs | 90% of lines and of branches | 99.2% of lines, 95.4% of branches | `signoff run --only coverage` (in `make ci`) |
| Mutants caught | 85% of all, 70% in control | 100% (30 of 30), 100% (20 of 20) | `signoff run --only mutants` (in `make ci`) |
| Size | about 50,000 instances (locked 100,000, sign-off bar 150,000 synthesized) | 104,912 synthesized, 114,017 after placement and scan, 136,686 after global routing | runs/global_route_clean.rst |
| Setup, SS, 5% OCV, 35 ps | met at sign-off | -292.4 ps (trial route, extracted); 0.4 ps after repair at global route, -190.4 ps on the second global route | runs/detailed_route_first.rst |
| Hold, both corners | met at sign-off | -21.5 ps (trial route, extracted) | runs/detailed_route_first.rst |
| Starting utilization | 52% | 52.2% | floorplan report of the flow on e00ebad |
| Outline | 1.4 times as tall as wide, fixed at RTL freeze | 198.234 x 277.560 um die, 55,021.8 um2 | doc/plan.rst, RTL freeze |
| Core clock skew | 80 ps | 202.3 ps with SRAM clock pins, 113.6 ps over flops (miss) | `scripts/target_clock_skew.tcl` on the trial route |
| Port registers around their mean | within 25 ps | 57.5 ps (miss); no port register behind a clock gate | same run |
| SLVT share | at most 35% | 1.13% | `scripts/target_slvt.tcl` on the trial route |
| Padding of cells with five or more signal pins | no violation | 0 | `make rules` on the trial route |
| Reserved M6 and M7 tracks | empty | 0 wires, vias, shapes or pins | `make rules` on the trial route |
| Clock nets above the leaf buffers on M6 and M7 only | no violation | 545 nets with 2,953.75 um off M6 and M7 (miss) | `make rules` on the trial route |
| Global route overflow | none | 0 on the first route, 858 edges after repair and the second route | runs/global_route_clean.rst |
| Detailed route | no violation | 11,240 after six rounds (stopped); 93,846 on the trial route | runs/detailed_route_first.rst |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass on the global placement | `signoff run --early` in `make ci` |
| Scan chains | 16, stitched by placement | 16 of 1,536 to 1,537 flops, one lockup latch; shift simulation passes 16 of 16 chains on the trial route's netlist and fails chain 5 on its case | `make scan-shift`, `make scan-shift-fails` |
| Four-state simulation after reset | no unknown control output | none unknown in 199 cycles, on the frozen RTL; fails on its case | `make xsim`, `make xsim-fail` |
| Static IR drop | 3% per rail | not measured: the sign-off workload fails on scan_out; estimate 0.9% in logic, 1.3% over a tag macro | doc/plan.rst |

### Closed

- The locked limits and the design description.
- All 15 bench runs, with the rate and latency figures above, coverage and
  every drawn mutant caught, in CI.
- The protocol models (`make model`, run outside CI), with the cap of flip
  lines and review row 18; every known-bad variant fails one run.
- RTL freeze and the outline.
- Scan stitching with its shift simulation and failing case, the rule and
  target scripts with their failing cases, and the four-state simulation.
- Global routing without overflow on the first route, with the trunk rule held
  back until detailed routing.
- Padding and reserved tracks: no violation on the trial route.

### Open

- The stitched netlist drives scan_out from each chain's last register, while
  doc/interface.rst and the bench hold it low in the functional mode; gating
  scan_out with scan_en in the scan stage, or changing the specification, is
  the choice to make. Until then gatesim, power and ir fail.
- The rtl check finds 8,253 registers of the final netlist that differ from
  the RTL, while equiv proves it equal to the synthesized netlist; not yet
  diagnosed.
- Detailed routing: the router stalls near 11,000 violations. The global
  route's overflow lies in the inbound line buffers' west channel, where the
  west data pins meet the macros' pins; moving those pins south or widening
  the channel changes the floorplan. Then the ECO stage, the hand-off views
  and a whole `signoff run` on a clean route.
- Trunk nets leave M6 and M7 in detailed routing, since only the global router
  holds them there, and the trunk rule is a likely source of the M6 rectangle
  violations.
- Setup (-292.4 ps) and hold (-21.5 ps) on the trial route, whose wires are
  not final.
- Clock skew and port-register spread miss their targets. The causes found so
  far are one leaf behind a long wire (64 registers 120 ps late), late gated
  groups and SRAM clock pins hung high in the tree
  (runs/clock_tree_obstruction_aware.rst). The clock-tree stage estimates the
  clock wires about 100 ps slower than extraction finds them.
- The block is twice the planned 50,000 instances. The locked `cells` of
  100,000 lets the sign-off size check pass anyway, so the miss stands in
  `signoff/pending` under the project's own key `instances`.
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
| `make ci` | The test command that `.ci/run` calls (18 minutes in clean clones of 71a8818 and e00ebad, with an empty HOME): sign-off of lock, design, bench, mutants and coverage, the flow through global placement, `signoff run --early` on that database, and the floorplan check with its failing case |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `scan`, `cts`, `global_route`, `detailed_route`, `eco`, `final`, `gds` | One flow stage each, saved under `build/dcoh/`, rerun only when the content of its inputs changes |
| `make views` | Hand-off views from the final database: LEF, Liberty at each corner, netlist, SPEF, SDC of each mode, GDS |
| `make signoff` | Every stage to GDS and the views, the whole `signoff run`, then the project's own scripts and their failing cases |
| `make rules`, `make targets` | Rule scripts (trunk layers, padding, reserved tracks) and target scripts (SLVT share, clock skew and port-register spread, starting utilization) on `RULES_DB` and `TARGETS_DB`, by default `final.odb`; `rules-fail` and `targets-fail` show each failing on its case |
| `make scan-shift` | Scan shift simulation (Verilator) through every chain of `SCAN_NETLIST`, by default `final.v`; `scan-shift-fails` breaks chain 5 |
| `make xsim` | Four-state Icarus simulation of the RTL after reset; `xsim-fail` removes one reset |
| `make floorplan-check` | The floorplan and scan-target check on `place.odb`, or on `CHECK_DB` |
| `make image IMAGE_STAGE=cts` | The layout picture of a stage's database |
| `make model` | The Murphi models (rumur), outside CI |
| `signoff run signoff/dcoh.toml` | The whole sign-off; `-D stage=global_route` reads that stage's database in place of the final one |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
