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

![Layout](runs/detailed_route_release_1_0.png)

The picture is the detailed route of release 1.0 (commit b0b0636, runs/release_1_0.rst), before fill.

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review
table in `doc/design_review.rst`, and the notes for the top-level owner in
`doc/integration.rst`.

## Status

The current design is commit 0b989de, and it is **not signed off**: its
layout run has not reached sign-off. The commit repairs the conflict
tracker's stop registers and flip waiters, the bias writes, the order of
flips against host and device requests and the write-back acknowledgement in
the RTL, and it changes the abstract's keep-out and the shift constraints
(see Closed). Its run from a clean clone (runs/full_run_0b989de.rst, with
`FLOW_THREADS=10 SIGNOFF_FLAGS=--record make signoff`) rebuilt every stage
from synthesis to the detailed route: 105,854 synthesized cells, 145,648 after
the global route, setup +0.2 ps and hold +8.0 ps on the last global route,
no overflow and no pin over the slew limit. The detailed route ended with
no violation after 12 passes (6,347 s), and the ECO took setup from -24.5 to
+2.9 ps on the extraction (436 threshold swaps), with hold at +2.9 ps against
both corners' port references. Fill, GDS, the sign-off command, the views and the project's scripts have not run on this design, so
the table's timing, electrical and sign-off figures come from earlier runs,
as each row names.

The commits after 0b989de add three directed cases to the testbench, change
the floorplan check so that it reports a miss listed in `signoff/pending`
with the same value and target as pending, and change documents and
records. None of them changes the RTL, the constraints or a flow stage. The
bench, coverage and mutant figures of the current testbench come from
`make ci` on a clean clone of 78e4d13 (rc 0), which holds the three cases.

The last sign-off run is that of fd9f4cf (runs/full_run_fd9f4cf.rst), on the
RTL before the repairs: **SIGNOFF PASS**, 28 checks, the lock check passed,
with the core clock skew target (81.1 ps against 80) and the clock trunk
layer rule (327 nets, 434.57 um off M6 and M7) of the project's scripts
missing. `runs/signoff.csv` holds its figures. Release 1.0 is commit b0b0636
and is not signed off either: its run (runs/release_1_0.rst) gave SIGNOFF
PASS, and the trunk rule (304 nets, 418.08 um) and the core clock skew
target (165.9 ps) missed. runs/README.rst lists every run.

The table gives release 1.0's figures unless a row names another run; the
figures of fd9f4cf and of 0b989de are named where they exist.

Since release 1.0 the flow changes these things:

- Commit 4f291d0 trims the clock tree after the build: the builder's late
  delay buffers are taken out one per chain, and early leaf nets and early
  SRAM clock pins get delay buffers (doc/plan.rst, Clock tree). Its whole run
  (runs/full_run_4f291d0.rst) met the core clock skew target for the first
  time, 63.3 ps against 80 ps (165.9 ps on release 1.0).
- Commit efb3c34 gives the global-route sessions and the ECO sign-off's SS
  port reference register (doc/plan.rst, Routing), which closed setup from
  input ports (runs/full_run_efb3c34.rst).
- Commit 5516f78 frees `scan_en` for the global-route slew repairs and
  repairs register hold there to 8 ps instead of 5. Its whole run from a
  clean clone (runs/full_run_5516f78.rst) closed the scan-enable slew and the
  scan-input hold misses of efb3c34, and sign-off failed only on hold at FF,
  -0.75 ps on 11 paths from `mem_rdata_data` into `line_write_data`, which
  sign-off times against the fast corner's port reference register.
- Commit fd9f4cf gives the ECO a second pass against the fast corner's port
  reference register, which repeats only the hold swaps. Hold at FF is
  +0.19 ps at sign-off on that run, a small margin.


Against the whole run of 011b80b, two flow changes (commit a23b0d4) closed
the last two sign-off misses. The repair rounds of the global-route stage
now run after the pass that routes trunk nets again on M6 and M7, in a
session that reads the routed database back: that pass had changed the
delay of gated clock branches after the repair had judged them, and hold at
FF went from -1.2 ps (5 endpoints) to +1.9 ps. A register more than 25 um
from its leaf buffer now gets a buffer of its own beside it: the worst
clock-pin slew went from 95.49 ps (1 pin over 60 at TT) to 41.0 ps. Setup
after the ECO is +2.5 ps at SS (+2.1 ps on 011b80b).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Header rate | 100% | 100 | bench `test=workload`, release run (b0b0636); the same in `make ci` on 78e4d13 |
| Inbound line rate | 100% | 100 | bench `test=workload`, release run (b0b0636); the same in `make ci` on 78e4d13 |
| Outbound line rate | 100% | 100 | bench `test=workload`, release run (b0b0636); the same in `make ci` on 78e4d13 |
| Host read latency, host-bias hit | at most 8 cycles | 7 (8 with a bias fill pending, 45 on a bias miss) | bench `test=latency`, release run (b0b0636); the same in `make ci` on 78e4d13 |
| Compare latency | a new address compared with every entry in the cycle it arrives | 0 cycles; fails on its case (-1) | bench `test=latency`, release run (b0b0636); `make compare-latency-fail`; the same in `make ci` on 78e4d13 |
| Coverage, all runs | 90% of lines and of branches | 99.4% of lines, 95.9% of branches (99.3% and 95.6% on release 1.0) | `make ci` on a clean clone of 78e4d13; release run (b0b0636) |
| Mutants caught | 85% of all, 70% in control | 29 of 30, 18 of 20 (survivors 28, 103 and 109, see Open; 10 set aside by rule); 30 of 30 and 20 of 20 on release 1.0 | `make ci` on a clean clone of 78e4d13; release run (b0b0636) |
| Size | about 50,000 instances (locked 100,000, sign-off bar 150,000 synthesized) | 105,854 synthesized and 145,648 after the global route on 0b989de; 103,580 synthesized, 138,412 placed before fill on release 1.0, 143,065 on fd9f4cf (miss; by unit in doc/plan.rst, Size) | runs of 0b989de and fd9f4cf, release run (b0b0636) |
| Outline | 1.4 times as tall as wide, fixed at RTL freeze | 198.234 x 277.560 um die, 55,021.8 um2 (goal `die_area_um2`) | release run (b0b0636) |
| Starting utilization | 52% | 52.61% (0.5261 in the floorplan check, miss, row `start_utilization`); 52.05% on release 1.0 | floorplan check in `make ci` on a clean clone of 78e4d13 (the floorplan of 0b989de); release run (b0b0636) |
| Setup, SS, 5% OCV, 35 ps | met at sign-off | +2.5 ps at sign-off on release 1.0; +5.4 ps at sign-off on fd9f4cf (-38.8 extracted before the ECO) | release run (b0b0636), run of fd9f4cf |
| Hold, every corner | met at sign-off | release 1.0: +1.9 ps at FF, +4.1 ps at TT, +7.9 ps at SS; fd9f4cf: +0.19 ps at FF, +7.0 ps at TT, +10.1 ps at SS | release run (b0b0636), run of fd9f4cf |
| Slew and capacitance | within the limits | none over at any corner (release 1.0: worst 0.315 ns against 0.32 at SS, 20.96 fF against 23.04; fd9f4cf: 0.3012 ns, 22.8 fF) | release run (b0b0636), run of fd9f4cf |
| Core clock skew | 80 ps | 81.1 ps over all clock sinks, flops and SRAM clock pins alike, on the run of fd9f4cf (miss by 1.1 ps); 62.1 ps on efb3c34 and 63.3 ps on 4f291d0 (met) with the same tree; 165.9 ps, 82.3 ps over flops, on release 1.0 (miss) | `scripts/target_clock_skew.tcl` on `final.spef`, runs of fd9f4cf, efb3c34, 4f291d0 and b0b0636 |
| Port registers around their mean | within 25 ps | fd9f4cf: 22.1 ps for `clk`, 5.0 ps for `ring_clk`; release 1.0: 15.9 ps; efb3c34: 26.4 ps for `ring_clk` (miss); no port register behind a clock gate | same script, runs of fd9f4cf, b0b0636 and efb3c34 |
| SLVT share | at most 35% | 1.49% on release 1.0, 1.50% on fd9f4cf | `scripts/target_slvt.tcl`, release run (b0b0636), run of fd9f4cf |
| Static IR drop | 3% per rail | 1.05% on VDD, 1.09% on VSS on release 1.0; 1.10% on fd9f4cf | release run (b0b0636), run of fd9f4cf |
| Port skew and clock-pin slew (clocks check) | 58.8 ps at SS; 60 ps at TT | release 1.0: 29.9 ps; worst 41.0 ps, none over. fd9f4cf: 52.5 ps (`bias.check_data[46]`); worst 40.3 ps, none over | release run (b0b0636), run of fd9f4cf |
| Power | (no limit) | 107.2 mW on release 1.0, 107.4 mW on fd9f4cf | release run (b0b0636), run of fd9f4cf |
| Padding of cells with five or more signal pins | no violation | 0 | `make rules`, release run (b0b0636) |
| Reserved M6 and M7 tracks | empty | 0 wires, vias, shapes or pins | `make rules`, release run (b0b0636) |
| Clock nets above the leaf buffers on M6 and M7 only | no violation | 304 nets with 418.08 um off M6 and M7 on release 1.0, 327 nets with 434.57 um on fd9f4cf (miss); none off them after global routing | `make rules`, release run (b0b0636) and run of fd9f4cf |
| Global route overflow | none | 0 on every route | release run (b0b0636); run of 0b989de |
| Detailed route | no violation | 0 after 12 rounds on 0b989de (sign-off's routing, drc and lvs not run on it); 0 after 9 rounds, routing, drc and lvs pass on release 1.0 | run of 0b989de; release run (b0b0636); the same on the run of 5516f78, whose route fd9f4cf keeps |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass on the global placement | `signoff run --early` in `make ci`, clean clone of 78e4d13 |
| Scan chains | 16, stitched by placement | 16 of 1,538 to 1,539 bits, scan_out gated by scan_en (AND2x6) behind a port buffer; shift simulation passes 16 of 16 chains on the final netlist and fails on its case | `make scan-shift`, `make scan-shift-fails`, release run (b0b0636); the same on the run of fd9f4cf |
| Four-state simulation after reset | no unknown control output | none unknown; fails on its case | `make xsim`, `make xsim-fail`, release run (b0b0636) and run of fd9f4cf |

The block is one flat level, so flat timing across a hierarchy and the
sharing of the IR-drop limit between levels have nothing to judge here. The
top-level owner's own drop to the M9 pins adds to the block's figure.

### Closed

In the RTL, testbench, constraints and view scripts of the current commit,
checked by the bench and `make ci`; their layout and sign-off are open (see
Open):

- The repairs of commit 0b989de, each with a directed bench case that fails
  on the RTL before it (60593d1) and passes after:
  - a header compared in the cycle in which its blocking entry is freed is
    released with it and never takes over an entry of another line, and a
    released stop stays in the compare so that same-line headers keep their
    order (cases in the `snoop` and `order` runs);
  - flip waiters and stopped device headers load only when a device stop
    register and the general entries are free for them, counting the grant
    and the header already on their way (`flip_h2d`, `credits`);
  - a bias write is done only when both its data beats are accepted on
    `mem_wdata`, so one bias write at a time is in the memory port with its
    own word, slot and value (`latency`), and the device gets a line of a
    flipped page only after that (`reset_core`);
  - a host access to a device-bias page is answered only after its flip has
    written the bias bit (`flip_d2h`);
  - a flip line is complete at its MemRdFwd and the last one seals the flip,
    a RdOwnNoData passes open host reads, and at the end of a flip to device
    the waiting device request is compared and served before the host
    accesses that waited for the bias bit: the device read of a line that the
    host polls every 5, 20 and 30 cycles is served within the case's 3,000
    cycles (`flip_h2d`; 1,697 to 1,858, 556 to 578 and 563 to 583 cycles
    with simulator seeds 1, 2, 3 and 7 on 0b989de);
  - a WRITE_LINE to host memory is acknowledged only once its line's first
    beat is on D2H Data (`credits`).
- The abstract leaves the monitor's keep-out out of its outline (OVERLAP
  shapes) and out of every obstruction (doc/integration.rst, Keep-out). Its
  read-back counted no obstruction over the keep-out on a floorplan database
  of 60593d1 standing in for the final one.
- The shift constraints time the chain-15 scan paths between the two clock
  trees with hold, and `scan_out[15]` counts from the `ring_clk` registers.
  One exception, by name, removes hold only from the `D` inputs of the
  core's ring capture flops, which carry no data in shift (-80.8 ps there
  without it, +53.4 ps on `scan_out[15]` with it, in a probe on the
  clock-tree database of 60593d1 with placement parasitics).
- The interface specification states the behaviours that it left open
  (register fields, error codes and order, `stop_on_error`, credits after
  reset, MemSpecRd, range sums, bias reads, poisoned writes, channel order,
  `BIAS_BASE`, pool sizes), and the reference model logs code 1 for an
  unsupported opcode with a decode error.

The items below were closed on release 1.0 (b0b0636, runs/release_1_0.rst),
with its figures. On the flow and RTL of fd9f4cf, the last sign-off run
(runs/full_run_fd9f4cf.rst), every check of the sign-off command passes as
well (SIGNOFF PASS, 28 checks, lock passed), with setup +5.4 ps and hold
+0.19 ps at FF, and the port-register spread target passes (22.1 ps for
`clk`, 5.0 ps for `ring_clk`); the core clock skew target, met on the runs
of 4f291d0 and efb3c34, misses there by 1.1 ps; see Open.

- Every check of the sign-off command on the release build (SIGNOFF PASS,
  28 checks).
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
- Routing, drc and lvs: no router violation after 9 passes, and the three
  sign-off checks pass. The pin channel west of the even
  inbound macro, which held all the violations of earlier runs, now holds one
  HB4xp67 hold cell per CXL input port instead of five BUFx2, and a hold cell
  whose output net spans more than 10 um after the first repair call becomes
  a BUFx2.
- Setup: +2.5 ps at SS at sign-off after the ECO, which swaps thresholds on
  the extracted parasitics (doc/plan.rst, Routing).
- Hold at every corner: +1.9 ps at FF. The global-route stage repairs on its
  route read back after the trunk pass (doc/plan.rst, Routing).
- Clocks: no clock pin over the slew limit (worst 41.0 ps at TT against 60)
  and port skew 29.9 ps against 58.8; a register far from its leaf buffer
  gets a buffer of its own (doc/plan.rst, Clock tree).
- Electrical: no pin over the slew or capacitance limit at any corner; the
  slew, setup and hold repairs on the second global route run inside an
  incremental route.
- The port-register spread: 15.9 ps around the mean against 25 ps.
- Static IR drop (1.05% and 1.09%), equivalence, crossings, parasitics,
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
- Release 1.0 (b0b0636) made from a clean clone and recorded
  (runs/release_1_0.rst), with `signoff run --release` on its build.
- The hand-off views (`make views`) and the integration notes
  (doc/integration.rst). The LEF obstructs M6 and M7 except on the reserved
  tracks, which stay open for the top's network-on-chip and clock spine, as
  the requirements keep them.

### Open

The rows of `signoff/pending` on the current commit: `instances`,
`core_clock_skew`, `clock_trunk_layers`, `eco_hold_repair` and
`start_utilization`.

- The layout of 0b989de from the final stage on, its GDS and sign-off, the
  views on it and the project's scripts on it. The stages to the ECO are
  built (runs/full_run_0b989de.rst). Until that run
  ends the repairs are not signed off, the shift-mode hold of `scan_out[15]`
  at FF is unread at sign-off (+53.4 ps in a probe on the clock-tree
  database of 60593d1 with placement parasitics), and the abstract's outline
  was written only from a floorplan database standing in for the final one.
- The bound on a device read that waits for a flip to device holds for host
  reads of one line of the page at any rate. Reads spread over several lines
  of the page can still hold the flip open, and when the tracker has no room
  for the waiting device request for 16 cycles the host accesses go first
  (interface specification, Flips). A waiting device request that stops
  behind a request already being served holds back no host access, and two
  waiters of one line are not tested. Host headers get no grant for four
  cycles at every flip end and for the length of its hold.
- Three mutants survive the sign-off mutant run (29 of 30 and 18 of 20
  caught): 103, a stop slot's waiting bit kept for a few cycles after its
  release, which changes only whether a header compared in the cycle of an
  entry's freeing stops, a cycle that the compare-latency rule leaves free;
  109, the walker's closing register stuck at 0, which its sealed register
  covers; and 28, the engine's replay request in the cycle after a flip-end
  hold lost, for which no case was found that frees an entry of the page one
  cycle after the flip end. The RTL assertions `stop_blocker_line`,
  `sealed_close` and `walker_woken` catch them, but sign-off runs its mutants
  without assertions.
- Item cases not covered by the bench: the walker-entry form of the
  stopped-header deadlock (its snoop-entry form is a case of the `snoop`
  run), and stopped device headers loaded against the general-entry count.
- Starting utilization: 0.5261 against 52% on the die fixed at RTL freeze,
  after the repairs grew the block to 105,854 synthesized cells; row
  `start_utilization`.

- Core clock skew: 81.1 ps against 80 on the run of fd9f4cf, on the RTL
  before the repairs. The latest sinks are `bias.check_data` registers behind
  `clkbuf_leaf_1116_clk_regs` to `clkbuf_leaf_1118_clk_regs` at 441.8 ps,
  where that leaf level takes about 80 ps; the same tree met the target on
  the routes of 4f291d0 and efb3c34 (63.3 and 62.1 ps). Their parent sits
  west of the bias stack and the leaves in the channel between the tag and
  data macros of way 3; the net has 159 um on M6 and M7 for a span of about
  34 by 24 um. On efb3c34 a `ring_clk` trunk net into the same channel took
  the same kind of way round and set the `ring_clk` port-register spread
  (runs/full_run_efb3c34.rst). The clock-tree stage estimates straight M5
  wires and does not see these routes; a tree whose channel leaves are fed
  from inside the channel is the next step, not yet tried.
- Hold at FF on the run of fd9f4cf is +0.19 ps at sign-off, on input paths from
  `mem_rdata_data` into `line_write_data`: the ECO's second pass read +2.0 ps
  on them with both corners loaded.
- Sign-off's port skew on the run of fd9f4cf is 52.5 ps against 58.8
  (29.9 ps on release 1.0), set by `bias.check_data[46]`, a register of the
  same array (whether it hangs on the same leaf buffers was not read).
- Trunk layers: 327 nets with 434.57 um off M6 and M7 on the run of fd9f4cf
  (304 and 418.08 um on release 1.0). Global routing holds
  them all on M6 and M7, and the detailed router, which has no layer range
  per net, moves wire down near pins (runs/trunk_layers_71b506b.rst).
- The block is about 3 times the planned 50,000 instances (doc/plan.rst,
  Size). The locked `cells` of 100,000 lets the sign-off size check pass
  anyway, so the miss stands under the project's own key `instances`.
- The locked limits hold no entry for the SLVT share, the core clock skew or
  the starting utilization, which the specification sets; the project's own
  scripts measure them (`make targets`).
- The ECO stage swaps thresholds only. An ECO that inserts buffers and
  routes only the changed nets (commit 4ab24b5) stopped in its detailed
  route on pins without access points (DRT-1231) in each of three attempts
  (runs/eco_incremental_route.rst); row `eco_hold_repair`.
- The bench leaves some of the stop-slot replay unobserved: the order among
  pools that all have room (the specification leaves it free), a snoop ready
  in the same cycle as host or device headers, the RwD data slot bits, and
  snoop type bit 2, snoop opcode bits above the defined codes and device
  opcode bit 3, which the ports never carry.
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
| `make ci` | The test command that `.ci/run` calls (38 min 39 s in a clean clone of 2ad81ed with an empty HOME at `FLOW_THREADS=5`, rc 0, beside a flow run of ten threads, against the aim of 20 minutes, and not measured alone; 40 min 34 s on 78e4d13 at `FLOW_THREADS=4`; 21 min 1 s on c4d15dd at `FLOW_THREADS=8` alone on the machine, before the bench grew): sign-off of lock, design, bench, mutants and coverage, the compare-latency, stop-replay and size-table failing cases, the flow through global placement, `signoff run --early` on that database, and the floorplan check with its failing cases |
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
