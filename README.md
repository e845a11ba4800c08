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

![Block after the clock tree, with macros, keep-out and pins](runs/clock_tree_first.png)

The picture is the clock-tree database of runs/clock_tree_first.rst (commit 58395d8).

The specification is in `doc/plan.rst` and `doc/interface.rst`, and the review
table in `doc/design_review.rst`.

## Status

The block is **not signed off**. The RTL is frozen at commit e00ebad, and the
outline with it (doc/plan.rst, RTL freeze): a die of 198.234 x 277.560 um.
The flow now runs from synthesis through scan, the clock tree and global
routing on that RTL. Detailed routing has been started on the global-route
database of commit 4f9c1c6. The ECO, fill, GDS, the hand-off views and the
whole `signoff run` have not run yet.

Flow figures come from `make cts` and `make global_route` on commits 11ad635
and 4f9c1c6 (runs/clock_tree_obstruction_aware.rst, runs/global_route_clean.rst).
Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,mutants,coverage` on commit 63e35af.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate | 100% | 100 | bench `test=workload` |
| Inbound line rate | 100% | 100 | bench `test=workload` |
| Outbound line rate | 100% | 100 | bench `test=workload` |
| Host read latency, host-bias hit | at most 8 cycles | 7 (8 with a bias fill pending, 45 on a bias miss) | bench `test=latency` |
| Coverage, all runs | 90% of lines and of branches | 99.2% of lines, 95.4% of branches | `signoff run --only coverage` (in `make ci`) |
| Mutants caught | 85% of all, 70% in control | 100% (30 of 30), 100% (20 of 20) | `signoff run --only mutants` (in `make ci`) |
| Size | about 50,000 instances (locked 100,000, sign-off bar 150,000 synthesized) | 104,912 synthesized, 114,017 after placement and scan, 135,351 after the clock tree and hold repair | runs/clock_tree_obstruction_aware.rst |
| Setup, SS, 5% OCV, 35 ps | met at sign-off | 1.5 ps after the clock tree (estimated parasitics); -224.0 ps on the first global route, 0.4 ps after repair | runs/global_route_clean.rst |
| Hold, both corners | met at sign-off | -2.6 ps after the clock tree (estimated parasitics); -95.5 ps on the first global route, repaired on placement parasitics | runs/global_route_clean.rst |
| Starting utilization | 52% | 52.2% | floorplan report of the flow on e00ebad |
| Outline | 1.4 times as tall as wide, fixed at RTL freeze | 198.234 x 277.560 um die, 55,021.8 um2 | doc/plan.rst, RTL freeze |
| Core clock skew | 80 ps | 230.5 ps with SRAM clock pins, 164.8 ps over flops (miss) | `scripts/target_clock_skew.tcl` on `cts.odb` of 11ad635 |
| Port registers around their mean | within 25 ps | 52.7 ps (miss); no port register behind a clock gate | same run |
| SLVT share | at most 35% | 1.0% after the clock tree (58395d8) | `scripts/target_slvt.tcl` on `cts.odb` |
| Padding of cells with five or more signal pins | no violation | 0 after the clock tree (58395d8) | `scripts/rule_padding.tcl` on `cts.odb` |
| Global route overflow | none | 0 on the first route, 858 edges after repair and the second route | runs/global_route_clean.rst |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass on the global placement | `signoff run --early` in `make ci` |
| Scan chains | 16, stitched by placement | 16 of 1,536 to 1,537 flops, one lockup latch; shift simulation passes 16 of 16 chains on the stitched netlist of the scan stage on e00ebad, fails chain 5 on its case; not yet run on a routed netlist | `make scan-shift`, `make scan-shift-fails` |
| Four-state simulation after reset | no unknown control output | none unknown in 199 cycles, on the frozen RTL; fails on its case | `make xsim`, `make xsim-fail` |
| Static IR drop | 3% per rail | estimate 0.9% in logic, 1.3% over a tag macro; not analysed | doc/plan.rst |
| Trunk nets on M6 and M7, reserved tracks | zero | not measured (not routed) | |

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

### Open

- Detailed routing, the timing ECO, fill, GDS, the hand-off views, the whole
  `signoff run` in both modes and the rule scripts on routed wires.
- The second global route, after repair, leaves 858 overflowing edges, most on
  M7, which have not been located.
- Clock skew and port-register spread miss their targets. The causes found so
  far are one leaf behind a long wire (64 registers 120 ps late), late gated
  groups and SRAM clock pins hung high in the tree (runs/clock_tree_obstruction_aware.rst).
- Hold on global-route parasitics was -95.5 ps before repair, against -2.6 ps
  on placement parasitics after the tree, so the estimate of the clock wires
  in the clock-tree stage is optimistic.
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
- The scan_en tree and the shift mode have not been timed, and the scan shift
  simulation has not run on a routed netlist.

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
