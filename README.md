# Mures-RBF

Mures-RBF is one slice of a 128-channel ultrasound receive beamformer in IHP
SG13G2. Eight slices are chained west to east. Each stores the samples of its
16 channels in eight two-port 512x32 SRAMs, delays every channel for four
parallel receive lines with exact incremental focusing to 1/16 sample,
interpolates, sums coherently and in magnitude, and adds both sums to the
running sums from the west. The last slice weights each line by its coherence
factor. The block runs on `clk_bf` (118 MHz) with `clk_h` (59 MHz) and `clk_s`
(29.5 MHz) divided on the block, and a register port on an asynchronous
`clk_cfg` (25 MHz).

![Routed layout of the run 2026-12-28 trunk on Metal4, metal layers in the kit's colours](runs/2026-12-28_trunk_metal4_routed.png)

The picture is the final GDS of the run `2026-12-28 trunk on Metal4`
(RTL of fa8af25, ECO stages and sign-off of b296969), drawn before fill.
The banks sit in two columns of four at the east and west edges, and the
logic fills the centre and the lane channels between the banks.

## Status

**The design of fa8af25 is signed off.** `make -o
build/flow/stages/pull.odb -o build/flow/stages/cfg_port_eco.odb -o
build/flow/stages/trunk_eco.odb FINAL_FROM=trunk_eco signoff
SIGNOFF_FLAGS=--record` on the run `2026-12-28 trunk on Metal4` ended in
`SIGNOFF PASS mures_rbf: 29 passed`, and every one of the project's own
scripts passed on the same database (runs/2026-12-28_trunk_metal4.rst).

A `make signoff` from a clean checkout builds another layout, from the
synthesis of the present RTL without the ECOs. On 9122855 it failed two
crossings items and the record. The stitch orders each scan chain by
placement, and that build ended the `clk_cfg` chain on a transfer field
of the register port instead of a `cfg_rdata_o` bit; the crossing list
now takes the chain's tail to `scan_out_o` in one entry from any
register, ahead of the port's entries. The run `2026-12-29 clean build`
made that layout from a clean clone of 9122855. Its whole sign-off with
the present lists renewed runs/signoff.csv (excepted endpoints 1,894),
and the sign-off command then ended in `SIGNOFF PASS mures_rbf: 30
passed` on it, crossings 14 of 14. The project's fill-timing script
fails on that layout on one net, a bank read register's 1.3 mm output
net at 0.333 pF against 0.3 with the fill in the extraction; it is the
pending list's one row (section Open). That layout is not the release:
its `clk_bf` trunk has no trunk ECO.

The released layout is the pull stage's database of the run `2026-12-27
reset rebuild` (RTL of 4a25342, flow of f88e0d4) with two ECOs. The first
(`eco/cfg_port.tcl`, run `2026-12-27 register port ECO`) puts in the
register port's change of fa8af25 with 14 cells, and sign-off proves the
final netlist equal to the resynthesised RTL register by register. The
second (`eco/trunk.tcl`) routes the `clk_bf` trunk on Metal4 at double
width, as the specification plans it, where the global router had given
it Metal2. The fill guard now guards fewer nets for setup, since the
fill of release 1.0 left the central windows of Metal2 to Metal4 under
the kit's 25% density. This database is release 1.1 (section Release
1.1 below).

Targets against measured results of the run `2026-12-28 trunk on
Metal4` (RTL of fa8af25, sign-off of b296969), with the run that gave
each. The floorplan's figures are those of the reset rebuild, which the
ECOs keep:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 118 M line-samples/s | 118.01 | bench `+test=workload`, whole sign-off, trunk on Metal4, b296969 |
| Bench runs | all pass | 12 of 12 runs, 16 of 16 items | whole sign-off, trunk on Metal4, b296969 |
| Coverage, lines and branches | 90% | 100% and 100% | whole sign-off, trunk on Metal4, b296969 |
| Mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 | whole sign-off, trunk on Metal4, b296969 |
| Bench, gate level | all pass | 24 of 24 items (synthesised and final netlist, 4 start states each) | whole sign-off, trunk on Metal4, b296969 |
| Power-up test of the register port | passes | read and write pass (`make power-up-test`) | 5402f17 (RTL of fa8af25) |
| Cells (synthesised, logic) | at most 285,000 (1.5 x 190,000) | 95,810 (20,217 registers) | whole sign-off, trunk on Metal4, b296969 |
| Utilization at floorplan | 52% | 52.26% (62.47% with the repair cells and the banks, final) | reset rebuild, floorplan, 4a25342; `scripts/utilization.py`, trunk on Metal4, b296969 |
| Die area | at most 6,000,000 um2 | 5,992,804 um2 (3096.48 x 1935.36 um) | reset rebuild, floorplan, 4a25342 |
| Aspect | 1.6:1, long side east-west | 1.600, 3072.5 x 1920.2 um core | reset rebuild, floorplan, 4a25342 |
| Placed WNS, slow, every clock | within 5% (clk_bf -0.42 ns) | 0.00 ns on every clock | reset rebuild, place, f96ae15 |
| Routed setup, slow | met | +0.221 ns, every clock, both modes | whole sign-off, trunk on Metal4, b296969 |
| Routed hold, every corner | met | +0.032 ns (shift mode, fast), slow, typical and fast, both modes | whole sign-off, trunk on Metal4, b296969 |
| Insertion delay, latest leaf, slow | 2.7 ns clk_bf, 3.0 ns clk_h, clk_s | 2.565, 2.971, 2.625 ns (slow wire spread); with the fill in the extraction as grounded metal 2.594, 2.986, 2.685 | `scripts/clock_tree_report.tcl` and `fill_timing`, trunk on Metal4, b296969 |
| Skew within a domain, slow | 0.6 ns | clk_bf 0.584, clk_h 0.544, clk_s 0.305 ns | `scripts/clock_tree_report.tcl`, trunk on Metal4, b296969 |
| Skew clk_bf to divided leaves, slow | 0.8 ns | 0.679 ns (clk_h to clk_bf), 0.555 (clk_bf to clk_h), clk_s pairs at most 0.473 | `scripts/clock_tree_report.tcl`, trunk on Metal4, b296969 |
| Clock-pin slew at typical | 150 ps | registers 112 ps, clock gates 112 ps (both at the trunk's end), banks 46 ps; sign-off's clock checks 22 of 22 items | sign-off clocks and `scripts/clock_tree_report.tcl`, trunk on Metal4, b296969 |
| Insertion and skew, typical and fast | as at slow | met in every row, with and without the fill | `scripts/clock_tree_report.tcl` and `fill_timing`, trunk on Metal4, b296969 |
| `clk_bf` trunk | Metal4, double width and spacing | 937.4 of 998.0 um on Metal4 at double width; the hub's Metal3 row, pin stubs and a 13.9 um jog on Metal2 | `eco/trunk.tcl` report, trunk on Metal4, b296969 |
| Fanout, slew, capacitance | at most 8 loads; the limits | met in both modes at every corner | whole sign-off, trunk on Metal4, b296969 |
| Detailed routing | no violation | no marker | whole sign-off, trunk on Metal4, b296969 |
| Timing with the fill in the extraction (grounded) | met | setup +0.115 ns (slow), hold +0.034 ns (func) and +0.028 ns (shift) at fast; no slew or capacitance violation; clock tree as above | `fill_timing` in `make signoff`, trunk on Metal4, b296969 |
| DRC (the kit's main rules) | no marker | no marker on the filled GDS (extra rules not run) | whole sign-off, trunk on Metal4, b296969 |
| Metal density (not in the sign-off configuration) | the kit's density rules | every rule but TM2.c (global TopMetal2, the chip's); central 800 um window at 25.95% on Metal3, the lowest | `signoff run --only drc` with `density = true` in a copy of the configuration, trunk on Metal4, b296969 |
| LVS | clean | clean on the filled GDS (banks as the kit's black boxes) | whole sign-off, trunk on Metal4, b296969 |
| West and East internal paths | at most 6.55 ns | at most 3.701 ns (`w_sum_i[24]`, slow wire spread) | `scripts/port_paths.tcl`, trunk on Metal4, b296969 |
| Idle power | at most 15% of full load | 4.6% (6.477 against 139.427 mW) | `scripts/idle_power.py`, typical, SPEF, trunk on Metal4, b296969 |
| Static IR drop | 2% per rail | 0.05% VDD, 0.05% VSS | whole sign-off, trunk on Metal4, b296969 |
| No control output unknown after reset | none | none on the routed netlist | `scripts/reset_x.py`, trunk on Metal4, b296969 |
| Scan shift through every chain | 16 chains | 16 of 16 (20,217 flops, longest 1,462) on the routed netlist | `scripts/scan_shift.py`, trunk on Metal4, b296969 |

The runs are recorded in runs/, and runs/signoff.csv holds the figures of
the last whole sign-off, that of the run `2026-12-29 clean build`.
`.ci/run` passed on a clean clone of ec762bd with an empty HOME in
1,953 s (default thread count). The later commits change only the documents.

### Release 1.1
Release 1.1 is the final database of the run `2026-12-28 trunk on
Metal4`. `signoff run signoff/mures_rbf.toml --release` on it ended in
`SIGNOFF PASS mures_rbf: 30 passed`, with its record check within 2% of
runs/signoff.csv on 20 of 20 figures. As in any release of over 10,000
cells, that run leaves out the kit's extra DRC rules, and it checks no
density rule; a separate `signoff run --only drc` with the density rules
passed every one but TM2.c, which the chip's TopMetal2 meets. `make
handoff HANDOFF_RUN="2026-12-28 trunk on Metal4"` wrote the hand-off in
build/handoff at b296969, with runs/signoff.csv and the frozen
configuration of 64dd2a0 not yet committed, and `make handoff-check`
passed. Each mode and corner, timed from the hand-off files alone, lies
within 0.0037 ns of sign-off's slack, and the pins match
doc/pin_order.rst. The hand-off holds these files:
- the filled GDS and the abstract;
- the timing models and parasitics of slow, typical and fast;
- the netlists with and without supplies;
- both modes' constraints and the pin table;
- the reports, and a manifest with each file's SHA-256.

Its verdicts are in runs/2026-12-28_trunk_metal4.rst, sections 5 and 6. The
tag `v1.1` marks the commit of these documents. Release 1.1 replaces
release 1.0.

### Release 1.0
Release 1.0 (tag `v1.0`) is the final database of the run `2026-12-27
register port ECO` (runs/2026-12-27_register_port_eco.rst, section 5).
Its fill breaks the kit's MxFil.h density rule in the central 800 um
windows of Metal2 to Metal4, which its release run did not read, and its
`clk_bf` trunk lies on Metal2.

### RTL freeze
The RTL is frozen at fa8af25, the last commit that changed rtl/. The
freeze of 89cf04a was reopened for the review's findings, that of
ab23c2f for the reset faults seen at the ports, and that of 4a25342 for
the register port's faults after a `clk_bf` stop and from a power-up
state, and for nothing else. Each change after 89cf04a is listed below
with its reason.

| Commit | Change | Reason |
|---|---|---|
| a2a1edb | Crossing model: the `clk_h` side sees the `clk_cfg` transfer fields 8 ns after they change (an RTL delay that synthesis ignores, `--ignore-timing`) | A1 hides in a simulation without delays |
| c7efb4d | Held-state decoders read the bridge's own `clk_h` copy of the address | A1 |
| 60c42f1 | Register port blocked for two `clk_h` edges after a `rst_bf_n` stop | A4 |
| 4c58553 | `LATENCY`, `CONTROL` and `APERTURE` copied at the held-state copy and kept while the receive is open | A2 |
| ab23c2f | Handoff words whose sums a new receive drops are marked and leave not valid at every position | A3 |
| 9f39058 | Register port: the request synchroniser and the acknowledge take no `rst_h`, and a request is raised only while the blocked level reads low | a write meeting `rst_h_n` carried out twice; A5 |
| 9f39058 | Chain: local sums added only for a receive taken since `rst_h` | a receive open across `rst_h_n` added its last output to a West word |
| 9f39058, 4a25342 | `rbf_stop_clear`: the chain and weighting valids, the East and beam words and the receive control cleared asynchronously while the divider is stopped in `rst_bf`, pulsing at every other `clk_bf` edge | power-up states that stop the divider before any divided edge |
| 86a95ec | The read schedule's registers take their synchronous clear through `open_next` alone (no change of behaviour) | the stop clear's branch in the same process |
| 66bad3c, fa8af25 | Register port: the second `clk_h` request stage returns to `clk_cfg` as the pending level, through a synchroniser that `rst_cfg_n` sets, a request is raised only while it reads low, and the `clk_cfg` reset clears the first stage | `rst_cfg_n` while `clk_bf` was stopped: the next write acknowledged and not carried out |
| 66bad3c | Register port: a stop clear of its own clears the restart guard and sets the blocked level | a power-up state that stops the divider at once: a random access answered the host's first transfer |

### Closed
- The `clk_bf` trunk on Metal4 at double width and spacing, as
  *Mures-RBF Specification*, section 3.1, plans it: 937.4 of its 998.0
  um, by the trunk ECO (`eco/trunk.tcl`, run
  `2026-12-28 trunk on Metal4`), which checks the share on Metal4 and
  fails on the earlier database. Every clock arrives 5 or 6 ps later.
- The density of the fill: release 1.0's fill left Metal2 to Metal4
  under the kit's 25% in the central 800 um windows. The fill guard reads
  setup at 1.2 times the wire capacitance and limits at 1.5 times from
  95%, a limit net keeps fill 1.0 um off the other layers, and every
  density rule but TM2.c passes, with fill timing met
  (runs/2026-12-28_trunk_metal4.rst, section 2).
- Every line and branch of the RTL covered: the bench case
  `held_request` keeps the host's request high after the acknowledge
  while `rst_bf_n` stops the divider, and requires the acknowledge to
  fall and the written value afterwards.
- *Mures-RBF Interface*, section 6.1, states which receive's `POSITION`
  and `LAST` govern the words after a receive ends.
- Release 1.1: `signoff run --release`, `make handoff` and `make
  handoff-check` pass on the signed-off database (section Release 1.1).
- The register port's faults after a `clk_bf` stop without `rst_bf_n`
  and from a power-up state that stops the divider at once, seen at the
  ports on the RTL of 4a25342: mended at their cause, with the bench
  cases `bf_stop_cfg`, `power_up_read` and `power_up_write` and the own
  test `make power-up-test`, each failing on 4a25342 and passing on
  fa8af25 (runs/2026-12-27_register_port_eco.rst). *Mures-RBF Interface*
  states the rule as built (sections 5 and 6.1), with the per-event
  registers after a close and the closing edge at `rst_s_n`.
- The reset faults seen at the ports on the RTL of 3fb28cf, A5 of the
  review among them: each is mended at its cause, with a case in the
  bench's sign-off runs that fails on 3fb28cf and passes on 4a25342
  (runs/2026-12-27_reset_faults.rst), and the behaviour is stated in
  *Mures-RBF Interface*, sections 4.5, 5, 6.1 and 6.2. The shift
  constraints and the crossing entry say that `clk_cfg` and `clk_bf`
  shift in step and a capture cycle pulses only one of them.
- The review of the changed architecture: A1 to A4 are fixed at their
  cause, each with a bench case in the run that doc/design_review.rst
  names, which fails on the RTL of 89cf04a and passes on the fixed RTL;
  the behaviour is settled in *Mures-RBF Interface*, sections 4.1, 5 and
  6.1, and in the model. The specification carries the generators' clock
  as a departure, the crossings that the design has with their budgets,
  the window-depth decision and the corrected planned size, and the
  interface settles the held states legal at load, the host's rounding
  of `A0` and `A`, and the 31-bit running `E`.
- Interface specification, specification, review table and integration
  notes (doc/).
- Bit-exact reference model with the geometric delay check and a chain of
  eight slices, and the generated test cases (model/, tests/cases/).
- RTL of every unit at full size, inside the size ceiling, with every clock
  met at placement; self-checking testbench, all runs passing, including
  idle entry and exit at every phase, every decision of the delay update
  on its boundary, and window positions read after their samples leave.
- Constraints for the func and shift modes; early sign-off passes on the
  placed database.
- Flow to GDS: floorplan, scan, power grid, placement, clock hub and trunk
  with a tree per root and gate, global routing with design-rule, setup
  and hold repair, detailed routing with antenna repair, an ECO stage on
  the routed database on extracted parasitics with the sign-off corners'
  spread, a mend stage of named repairs in rounds, a trim stage that
  judges clock leaves with one corner loaded, in up to two rounds on its
  own extracted result, a pull stage in up to three rounds on its own
  routed and extracted result, fill, final database, GDS and timing views
  (each corner's view from its own parasitics, in a session of its own).
  The pull stage makes stronger the clock buffers ahead of the leaves
  within 0.06 ns of their domain's insertion target, sets the trunk's hub
  buffers back to their tree-stage size at the hub, buffers every net
  past 90% of its slew or capacitance limit at slow next to its driver,
  and puts a delay cell in front of every endpoint within 0.03 ns of
  hold in the shift mode at fast.
- `make mend` runs in one go from the ECO database and gives the mend
  stage's database byte for byte (trim stage run).
- Layout and sign-off of the RTL of 4a25342 (run `2026-12-27 reset
  rebuild`, flow of f88e0d4): `SIGNOFF PASS` of the whole `signoff run`
  with nothing pending, and every one of the project's own scripts
  passing on the same database, so that `make signoff` passes as a whole.
  Crossings, antennas, DRC of the kit's main rules and LVS pass on the
  filled GDS.
- Routed setup and hold at every corner in both modes (setup +0.221 ns,
  hold +0.028 ns), every slew, capacitance and fanout limit in both
  modes, including the scan enable's buffer tree in shift mode, which the
  func constraints hold constant.
- Sign-off's clock checks: clock-pin slew at typical on every register
  clock pin (at most 101 ps against 150), and port skew in both modes at
  every corner, with the two divider flops listed as clocked apart
  (`[[timing.offset]]` in signoff/mures_rbf.toml, as the specification's
  section 3.1 sets them); 22 of 22 items.
- The own clock report at every corner: every latest leaf, skew within
  each domain and every crossing between clk_bf and the divided clocks
  (at slow 0.677 ns at most, against 0.8), read with sign-off's spread of
  wire capacitance, and read again with the fill in the extraction
  (clk_h's latest leaf 2.974 ns at slow against 3.0).
- The internal West and East paths (at most 3.699 ns, `w_sum_i[24]`).
- Idle power at 4.6% of full load, measured on the corrected design.
- Metal and Activ fill in the final GDS (`scripts/fill.py`, run by `make
  final`), clear of the clock nets, of the nets that fail setup with 1.2
  times their wire capacitance and of the nets with a pin past 95% of a
  slew or capacitance limit with 1.5 times it (`scripts/fill_guard.tcl`). The
  timing of the filled layout, read by `make signoff` with the fill in
  the extraction as grounded metal, meets setup, hold, slew and
  capacitance limits in both modes at slow and fast, and every target of
  the clock report.
- `make signoff` from a clean checkout of that time's RTL and flow, run
  to its end in a clean clone across sessions (run `2026-12-26 fill
  timing`): the stage databases, the netlist, the
  DEF, the abstract and the unfilled GDS equal those of the signed-off
  build (the GDS but for its date fields), and the filled GDS repeats
  too now that the fill's pieces are sorted.
- The crossing of the `clk_cfg` scan chain's last register into
  `scan_out_o`, whichever register the stitch puts last: crossings 14
  of 14 on the placed and the final database of a clean build (run
  `2026-12-29 clean build`).
- `make signoff` from a clean checkout of 9122855 with the present
  sign-off lists: `SIGNOFF PASS mures_rbf: 30 passed`, with the record
  renewed from that build (run `2026-12-29 clean build`).
- Antenna figures on every connected signal pin of the abstract
  (`flow/abstract_antenna.tcl`, run by `make views`).
- A stage's database is moved into place only when the stage ends well,
  so `make` resumes a stopped rebuild from the last finished stage.

### Open
- Fill timing of a clean build (`fill_timing` in signoff/pending): with
  the fill in the extraction, `u_bank[4].u_memory.read_data[27]` drives
  0.333 pF at slow against its 0.3 pF limit, in both modes (func setup
  +0.068 ns). Fill raises its 1.3 mm net by 83%, and the fill guard
  allows for 1.5 times, so the guard left the net open to fill (run
  `2026-12-29 clean build`). Not mended.
- The released layout is the reset rebuild's pull database with two
  ECOs; a plain `make signoff` builds the layout of the clean build
  instead, without the trunk ECO.
- The new crossing list and the renewed record (the clean build's
  figures) have run on the clean build's databases alone, not on the ECO
  layout of release 1.1, whose database was lost with an earlier
  machine.
- The trunk ECO's stage first stopped at its own check (a limit of 60 um
  off Metal4, read 60.6 um with the hub's row). Its pull and check
  phases were then run from the route phase's database as the committed
  script runs them; the committed stage has not run in one go.
- The `clk_bf` trunk lies on Metal4 at double width for 937.4 of its
  998.0 um, with the hub's Metal3 row, the stubs at its pins and one
  jog of 13.9 um on Metal2 (x 1544.6 um, y 1057 to 1071 um), where the
  cells' local Metal4 wires fill the tracks beside it. The global router
  still gives the trunk Metal2, since it holds to the clock layers only
  clock nets that reach no register and the divider flops hang on the
  trunk; the trunk ECO's guides stand in for the flow stage that a run
  from synthesis would need (flow/grt.tcl).
- The edit stages still make the trunk's hub buffers stronger and put a
  buffer after the hub's clk_h and clk_s multiplexers for one clock gate
  over the slew goal. The pull stage sets the hub buffer back, but the
  multiplexers' buffers stay, and clk_h's latest leaf is 2.971 ns
  against 3.0 (2.986 with the fill). The rule belongs in the edit stages
  (flow/edit.tcl), which a run from the ECO stage would take.
- clk_bf's skew is 0.584 ns at slow against 0.6, clk_h's latest leaf
  2.986 ns with the fill against 3.0, and the shift-mode hold margin
  +0.032 ns at fast (+0.028 ns with the fill), the least margins of the
  signed-off database.
- Sign-off and a release run need about 13 GB each, with their tools
  beside them. Two at once with `make handoff`, and once a sign-off
  beside fill trials and a DRC run, ran the machine (47 GB) out of
  memory.
- In the four-state reset simulation the stop clear's pulse flop starts
  unknown and stays so while the divider is stopped, so the simulation
  clears the divided registers only at the domain resets; it passes, with
  `e_valid_o` known from the 16th `clk_bf` edge and `b_valid_o` from the
  18th. The two-state bench shows the stop clear from every flop at one
  and from random states.
- The bench reaches the port's branch that drops a request lowered
  before its acknowledge only where a `rst_bf_n` stop withdrew the
  acknowledge first (`held_request`). A host that lowers its request
  early breaks the four-phase handshake, and *Mures-RBF Interface*,
  section 6.1, states no outcome for it, so no case tests it.
  `held_request` places the stop at three offsets from the acknowledge,
  and the restart in which the acknowledge stays low does not occur on
  this RTL, so that outcome's side of its check has not run.
- The bench's power-up cases meet the register port's failing power-up
  state only by the draw of one Verilator seed (seed 6 of the `events`
  run failed both on 4a25342), which any edit of the RTL or the bench
  moves. `make power-up-test` sets that state at time 0 and is the test
  that does not rest on chance.
- Some of the bench's messages choose between string literals of
  different lengths, which Verilator pads, so they may print a leading
  space (as in `" read"`). The checks themselves are not affected.
- `bf_stop_cfg` waits 6 `clk_cfg` edges before each first write, so
  that the request is taken at the first `clk_cfg` edge after it is
  raised; a request taken later is not swept.
- The stop variant of `+test=reset_bf` accepts either outcome for a write
  acknowledged after the stop, except one requested inside it. Where the
  request reached the `clk_h` side only after the last edge before the
  stop, only the written value is legal, and the bench does not record
  that edge's time to require it.
- The specification's limit `cells = 190000` is called a ceiling of twice
  the planned size in its comment, but sign-off reads it as the planned
  size and allows 1.5 times it (285,000). The design's 95,264 cells meet
  either reading, so no row is pending.
- Sign-off's own timing reads the database, which holds no fill; the
  project's `fill_timing` part stands in for the filled layout.
- The kit's extra DRC rules are not part of sign-off (`decks.extra_rules
  = false`, as a release does for a design of over 10,000 cells). Run by
  `signoff run --only drc` with them, in a copy of the configuration
  outside the repository, on release 1.0's GDS, four of the six rule
  groups that the installed `signoff` forms ended without a marker (the
  88 back-end extra rules and LU.a, LU.d, LU.d1); the 179 front-end
  rules and LU.c with LU.c1 had not ended after 2 h 50 min and were
  stopped (runs/2026-12-28_trunk_metal4.rst, section 3). No extra rule
  has run on release 1.1's GDS.
- The density rules are not part of the sign-off configuration, because
  TM2.c (global TopMetal2 density of at least 25%) fails on the block
  alone: TopMetal2 is the chip's, which runs its supply straps there, and
  the block draws no TopMetal2 fill. A `signoff run --only drc` with
  `density = true` in a copy of the configuration passes every other
  density rule on release 1.1's GDS. On release 1.0's GDS it failed
  MxFil.h (Metal2 to Metal4 under 25% in the four central 800 um
  windows), which that release's configuration did not read; release
  1.0 was handed off with that miss.
- The antenna figures on the abstract's pins have not been read by a
  chip-level antenna check; the installed OpenROAD reads one gate and one
  diffusion figure a pin, without their layers. The kit's antenna deck
  with its diode test made strict, as sign-off's closing notes give it,
  found no marker on the first fill's GDS (information, not a check of
  the project's).
- Sign-off's clock-pin slew check reads the register clock pins and not
  the 447 clock gates' clock pins. The flow holds the gates as clock
  sinks (`clock_sink_pins` in flow/common.tcl), and the own clock report
  holds gate and bank clock pins to 150 ps at typical (100 ps at the
  worst gate).
- The mend stage's repair sessions judge slew with both corners loaded
  and saw none of the seven slew misses that its slow-only report
  sessions read. The pull stage catches them. The cause in the mend
  stage is not found.
- Grounded fill bounds the real, floating fill from above; the installed
  tools have no extraction of floating fill.
- Eight antenna diodes on output nets without a load sit 71 to 262 um
  from their net's pins; the trim stage leaves them, with a warning.
- The flow's repairs before the pull stage read the func constraints
  only. The trim stage checks capacitance with the scan enable free, the
  pull stage mends shift-mode hold, and slew and fanout in shift mode
  rest on sign-off alone (both pass).
- The scan chains hold up to 1,462 flops against the plan's 600, since 16
  chains must hold about 20,000 flops.
- The timing models for slow and fast list the two timing groups of
  `clk_s_o` in an order that can change from run to run; their content
  repeats.

## Departures from the requirements

- The delay generators run on the datapath `clk_bf` as 16 engines in rings
  of four states, where the requirements' clock list puts them on `clk_h`.
  32 engines on `clk_h` would cost about 35,000 cells on a design already
  about three times the requirements' estimate, and every crossing between
  the divided clocks and `clk_bf` that the requirements name as a risk is
  still present and timed (*Mures-RBF Specification*, section 3.4).
- The block holds 95,264 logic cells against the requirements' estimate of
  about 32,000; the specification's planned size is corrected to the
  measured count (*Mures-RBF Specification*, sections 1, 2 and 13).
- The window depth stays at the planned 4 rather than the depth nearest
  32,000 cells: W = 3 saves at most about 3,200 cells, which leaves the
  design about 2.9 times the estimate, and halves the spread of the four
  lines that a channel serves without `SPAN` (*Mures-RBF Specification*,
  section 13).

## Use

Tools the project needs: `signoff` (the sign-off command on this machine),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-tests and checks the committed cases against the
model, `signoff run signoff/mures_rbf.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan check, and
`signoff run --early` on the placed database.

`make signoff` rebuilds everything from the checkout to the final database,
GDS and timing views, and runs the whole `signoff run signoff/mures_rbf.toml`
beside the project's own scripts (scan shift, four-state reset simulation,
clock insertion and skew, West and East paths, utilization and idle power,
and the timing of the filled layout, described in scripts/README.rst),
`SIGNOFF_JOBS` at a time (4). It fails if any of them fails. From a clean
checkout it takes about six hours at 8 threads (5.8 h in the run
`2026-12-27 reset rebuild`, the sign-off 24 minutes of it), across
sessions if need be, since `make` resumes from the last finished stage,
and it is not part of CI.
`SIGNOFF_FLAGS=--record` makes the command renew runs/signoff.csv, which is
then committed.

The signed-off layout comes from two ECOs. `eco/cfg_port.tcl` puts the
register port's change of fa8af25 into the pull stage's database of the
run `2026-12-27 reset rebuild`, and `eco/trunk.tcl` then routes the
`clk_bf` trunk on Metal4. To rebuild it, run `make pull` in a checkout of
f88e0d4, then, with the same build folder, `make synth` and
`make -o build/flow/stages/pull.odb FINAL_FROM=trunk_eco signoff` in a
checkout of this commit. `signoff run signoff/mures_rbf_eco.toml --only
frozen` then holds the ports, pins, pin order and outline to the ECOs'
start. A `make signoff` from a clean checkout of this commit runs every
stage from the synthesis of the present RTL instead, which needs no
register port ECO and no trunk ECO (run `2026-12-29 clean build`,
section Open).

`make final` writes the final database, the GDS as streamed
(`final_unfilled.gds`), the list of nets that fill keeps clear of
(`fill_guard.txt`) and the GDS with metal and Activ fill (`final.gds`),
which sign-off reads and the chip receives. `make views` writes the
abstract with its pins' antenna figures, the parasitics of each corner and
a timing model for each corner. `scripts/cap_margin.tcl` reads setup and
hold with scaled wire capacitance, or with the fill of a GDS in the
extraction (scripts/README.rst).

`make handoff HANDOFF_RUN=NAME` gathers the final views and writes the
hand-off's constraints, pin table, timing, clock-tree and idle-power
reports and a manifest in `build/handoff`, without running a flow stage;
`make handoff-check` times the hand-off files in a plain session and
compares the slack with sign-off's (scripts/README.rst, section 7).

Other targets: `make synth`, `make cell-count`, `make floorplan scan pdn place`,
`make cts grt drt eco mend trim pull final views` and `make check`. Flow
stages run on 8 threads, and `THREADS=N` names another count for a trial
beside other work (results repeat exactly only at one count). Build output goes to `build/`,
which may be a link to a folder outside the checkout.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, the power-up test, and the benches of the reset and scan simulations |
| model/ | Python reference model, case generator and self-tests |
| tests/cases/ | generated test cases (from model/make_cases.py) |
| constraints/ | func and shift SDC |
| flow/ | ORFS synthesis settings and the own Tcl stages |
| eco/ | ECOs on the reset rebuild's pull database: the register port, then the `clk_bf` trunk on Metal4 |
| scripts/ | cell count, floorplan check, layout picture, target scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification (reStructuredText) |
| runs/ | table of runs and run records |
