# Jarrah-MSC

Jarrah-MSC is the memory-side cache in front of one DDR5 channel of a server processor. It
holds 256 KB in eight slices, takes one full-line NoC request per cycle, and writes dirty lines
back to the memory controller grouped by DRAM row before they are evicted. It is built in
ASAP7 at 800 MHz as two hardened levels: `msc_slice` (placed eight times) and the top
`jarrah_msc`, with the NoC port, the controller link and an AXI4-Lite register block. The top
comes in two revisions with the same ports and die: the base, with the controller link on the
east edge, and the I/O ECO revision, with the link on the south edge and tighter port budgets.

![The top after routing: eight slices in two rows across the spine](doc/images/jarrah_msc_routed.png)

## Release 1.0 and this commit

Release 1.0 is commit `9b7ae97`, whose figures came from the release run of commit `2cf9a3b`
(runs/07_release.rst). Since then two commits have changed the I/O ECO revision, and nothing
else of the design: `0bf679b` returns the link's receive credit as a fill starts to leave its
entry (design review row 28), and `1918ed0` lets the ECO stage's repair rounds go on while the
flow reads any slew or capacitance over the limits. Of the others, `2cc40f3` adds the ECO
revision's own checks to `make signoff` (`checks-eco`), `77bf7a9` adds options to the ECO
stage that are off by default (its layout is unchanged), and the rest add records and
documents. Commits `f92b1d7` (the ECO revision's own locked limits in its sign-off, and
`checks-eco` on its own constraints), `89493f8` (the top's floorplan check in CI and `make
signoff`), `5bc2803` (interface wording) and `a8cc4d7` (the ECO revision's setup miss as a row
in `signoff/pending`) change no design, constraint or layout script.

The latest runs are those of commits `5bc2803`, `f06e85f` and `a8cc4d7`
(runs/08_port_limits_and_floorplan.rst), each on layouts rebuilt from the committed files in a
clean clone; in all three, the ECO revision's final DEF has the checksum of the run of
`198ff08` below. The run of `5bc2803` signed off the slice (`SIGNOFF PASS`) and the base
(`SIGNOFF OPEN` on the IR `tool:` rows alone) with `--record`. The run of `f06e85f` signed off
the slice again (`SIGNOFF PASS`) and ran `checks-eco`, whose flat timing reads the ECO's own
constraints. The run of `a8cc4d7` ran the ECO revision's whole sign-off under its own limits, with
`--record`: `SIGNOFF OPEN`, on its setup miss at the NoC port (-69.3 ps, a row in
`signoff/pending`) and the IR `tool:` rows, with every other check passing, DRC among them.
None of the three ran the base's flat timing. The ECO's layout with the base's 500 and 450 ps
constraints fails its `sdc` check.

The figures below come from one run of all of it: `make signoff SIGNOFF_JOBS="10 --record"`
on a clean clone of commit `198ff08` (the design of `1918ed0`) with an empty build folder, on
2026-12-22 from 19:37 UTC to 00:10 UTC the next day (runs/07_release.rst, "The run of
commit 198ff08"). The run rebuilt the slice, the base top and the ECO revision from the
committed files, ran a whole sign-off of each with `--record`, and then the project's own
checks of both revisions. The commits after `198ff08` change no layout; the runs of
`5bc2803` (slice, base) and `f06e85f` (slice, ECO revision) read the same setup, hold, power
and verdicts on the same layouts.

What is signed off and what is not:

- `msc_slice`: **signed off**, `SIGNOFF PASS` (28 checks passed).
- `jarrah_msc`, base: **not signed off**, `SIGNOFF OPEN`. Every check passed except the IR
  drop, whose two `tool:` rows stand open (the command puts each slice's whole current on one
  node); the project's own drop check passes in their place.
- `jarrah_msc`, I/O ECO revision: **not signed off**, `SIGNOFF OPEN` (run of `a8cc4d7`): its
  setup misses the 625 ps NoC budget at four input ends by up to 69.3 ps (below), a row in
  `signoff/pending` with its figure, and its IR `tool:` rows stand open as in the base.
  Every other check passed: DRC, LVS, equivalence, the frozen clock tree, ports and outline,
  the testbench on the patched RTL, and the slews at every corner.

| target | limit | slice | top, base | top, ECO revision |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, clock 1.25 ns | slack at least 0 | +87.3 ps | +46.5 ps | -69.3 ps (4 NoC input ends, below), a miss |
| hold, every mode and corner | slack at least 0 | +5.6 ps (FF) | +5.0 ps (FF) | +6.9 ps (FF) |
| NoC port budget, in and out | base 500 ps, ECO 625 ps | -- | met: inputs +46.5 ps at SS, outputs at least +170.2 ps | inputs -69.3 ps at SS (4 of 1,133 ends); outputs +72.3 ps |
| link port budget, in and out | base 450 ps, ECO 600 ps | -- | met: outputs at least +170.2 ps | met: inputs +160.6 ps, outputs +29.1 ps at SS |
| slew, capacitance, fanout | Liberty limits, slew 320 ps | clean | clean, worst slew 268.7 ps at SS | clean, worst slew 283.6 ps at SS |
| read hit, first response beat | at most 12 cycles | 11 | 11 | 11 |
| requests accepted per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 |
| writeback flits per 1,000 cycles, in a stream of write misses to consecutive lines that each evict a dirty line: the link carries one writeback flit every cycle once such a stream has run 2,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 |
| static IR drop, VDD and VSS | slice 1.0%, top 1.5% | 0.62% and 0.62% | own check 1.10% and 1.07%; the command: 3.95% and 3.94% (`tool:` rows) | own check 1.10% and 1.07%; the command: 3.95% and 3.94% (`tool:` rows) |
| DRC, on the deck's sampled windows | clean | 93 of 462 windows clean, in each of two draws | 947 of 4,732 windows clean, in each of two draws | 947 of 4,732 windows clean, in each of two draws |
| LVS, equivalence, routing | clean | clean | clean | clean |
| line and branch coverage | 90% | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants caught | 85% of all, 70% of control | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| cells at synthesis (limit file) | slice 70,000, top 82,000 | 35,205 | 40,864 | 41,961 |
| standard cells placed | -- | 62,425 | 93,932 | 94,411 |
| die area (goal) | slice 44,700 um2, top 464,600 um2 | 44,640 um2 (215.00 x 207.63 um) | 464,537 um2 (900.16 x 516.06 um) | the same die |
| instances added or moved by the ECO | at most 20% | -- | -- | 7.70% (5,753 added, 1,481 moved, of 93,940) |
| ECO: clock tree, slices, ports, outline | frozen | -- | -- | 0 changes (the 521 new or moved sinks listed) |
| clock skew; port registers of `clk` against their mean | port registers within 62.5 ps | 48.9 ps; 31.3 ps | 101.2 ps; 29.2 ps | 101.2 ps; 34.8 ps |
| power, workload run at SS | -- | 94.7 mW | 789.6 mW | 790.8 mW |

Every figure in the table is from this run's sign-off of that level
(`build/signoff/NAME/report.json`), except the ECO's instance count (the ECO stage's own count,
`jarrah_msc_eco_counts.txt`), the cells placed (`make report-cell-kinds` on the run's DEFs),
the own drop check (`make check-ir-top`, in the run), the ECO's port groups (`make
report-eco-budgets`, after the run) and the second draws of the deck (`--only drc --seed 2`):
those of the slice and the base on the release run's layouts, which this run repeats, and the
ECO revision's on this commit's layout in a second clone (runs/07_release.rst).

## Open rows

Each row that keeps a level from `SIGNOFF PASS`, or a target unmet, with its best figure and
cause:

- **I/O ECO revision, setup at the NoC port's 625 ps budget** (design review row 25; a miss
  row in `signoff/pending`, under which the revision's sign-off reads `SIGNOFF OPEN`): -69.3 ps
  at SS on 4 of 40,277 ends, 189.2 ps in all, `noc_rsp_ready` into the response node's head
  clock gates (-69.3 and -50.3 ps) and `noc_req_addr[23]` into the ingress's slice registers
  (-40.0 and -29.6 ps). The paths are the base's, which the ECO keeps: the head gate's clock
  arrives about 280 ps before the budgets' reference register, and the crossing from the pin
  through its port and landing buffers takes 178 ps. Sign-off's extraction keeps each straight
  M7 run of a crossing as one resistor with its capacitance at its ends, where the flow's
  splits it into sections of about 47 ohm, so sign-off reads the crossing 25 ps slower than
  the flow that repaired it (runs/05_closure.rst, "The flow's reading of the NoC input paths
  against sign-off's"). The best figure, -22.9 ps at SS in sign-off's slack check, is that of
  a base with the head gate split into copies on short runs (runs/05_closure.rst, tenth
  attempt), which is not this commit's base. Next: a base repaired on an extraction of
  sign-off's form, or with that margin on its crossings. The chip can take the revision with
  `noc_rsp_ready` at 555 ps and `noc_req_addr[23]` at 585 ps (doc/integration.rst).
- **Top, IR drop, both revisions** (`tool:` rows in `signoff/pending`; the base is
  `SIGNOFF OPEN` on them alone): the command puts each slice's whole current (about 150 mA) on
  one node at the slice's middle, where it reads 24.9 mV (3.95%, VDD) and 24.8 mV (3.94%,
  VSS), counting again the slice's own M6 spreading that the slice's run holds to 0.62%.
  In signoff 1.6d the ECO revision's rows read so in the run of `a8cc4d7`, the base's in the
  run of `5bc2803`. `make check-ir-top` stands in
  for the command's figure: 1.10% and 1.07% (base), 1.10% and 1.07% (ECO revision),
  against 1.5%.
- **Top, hold buffers**: 13,650 of 93,932 standard cells in the base and 11,470 of 94,411 in
  the ECO revision, against an aim of about 6,000 (65,771 of 142,919 before the closure); the
  floor was not derived. Most serve links inside a unit and between neighbouring units behind
  different clock gates, and scan links between them (design review rows 20 and 22).
- **Slice, hold buffers** (19,177): the margin stays at 12 ps, the measured difference between
  the flow's hold (+12.0 ps) and sign-off's (+5.6 ps) plus the 4 to 6 ps by which flat timing
  reads a block's hold worse than the block alone; the chains are still stitched by location,
  not by clock leaf.
- **Base, flat timing not rerun**: `check-flat-timing` of the base last ran in the run of
  `198ff08` on the same layouts (passed). The run of `f06e85f` did not make the base's whole
  sign-off; from an extraction and power run of it (`--only parasitics,power`) it reran the
  base's `check-skew-top` and `check-ir-top`, which passed, but not its flat timing
  (runs/08_port_limits_and_floorplan.rst).
- **I/O ECO revision, the link inputs' hold as the constraints state it**: flat timing under
  `constraints/jarrah_msc_eco.sdc`, which refers each budget to one reference register's clock
  pin, reads -20.8 ps of hold at SS from `mc_rx_data[439]` into its landing register (8.9 ps
  at FF), and -20.5 ps of setup at SS at `noc_rsp_ready` and `mc_tx_data[252]`. The flat check
  judges only paths between registers; the sign-off, which refers each budget to the port
  registers' mean clock arrival, passes hold at every port in every corner. The cause of the
  gap at the link inputs was not traced further.
- **Mutant survivor within the bars**: the slice's #107 (the dirty-row table's reset stuck at
  1 as seen by the clean event), which differs only after a one-cycle core reset that the
  interface rules out; the command's own proof of it ends undecided.

## Own checks

`make signoff` ends with the project's own checks (`scripts/checks.mk`, each seen to fail once
on a bad input): `checks` on the slice and the base, then `checks-eco` on the ECO revision's
final layout. Results are from the run of commit `f06e85f`
(runs/08_port_limits_and_floorplan.rst) where it ran them, and otherwise from the run of
commit `198ff08` on the same layouts (runs/07_release.rst), as each cell says:

| check | make target | slice and base (`checks`) | ECO revision (`checks-eco`) |
|---|---|---|---|
| scan shift through every chain | `check-scan-slice`, `check-scan-top` | pass (`f06e85f`): the slice's 16 chains (longest 1,098 flops); the top's 16 chains and `u_slice0`'s simulated, the other slices' chains traced in the netlist | pass (`f06e85f`): 32 chains, longest 1,179 flops, with the 520 landing registers |
| four-state reset | `check-four-state`, `check-four-state-eco` | pass at both levels (70 and 111 cycles; `f06e85f`) | pass on the patched RTL (113 cycles; `f06e85f`) |
| SLVT share, at most 35% | `check-slvt-slice`, `check-slvt-top` | 0.5% and 7.1% (1.5% with the slices; `f06e85f`) | not run |
| clock insertion and skew | `check-skew-slice`, `check-skew-top` | slice: pass at SS, TT and FF (`f06e85f`); top: pass at SS, TT and FF (`f06e85f`, on an extraction run of the base's sign-off) | not run (the tree is frozen; sign-off's clocks check passed) |
| flat timing | `check-flat-timing` | pass (`198ff08`), func and shift at SS and FF: setup +87.3 ps, hold +5.0 ps between registers | pass (`f06e85f`), with the ECO's own constraints, func and shift at SS and FF: setup +87.3 ps, hold +5.6 ps between registers (the ports, which the check reports but does not judge, in the open rows) |
| top's IR share, at most 1.5% | `check-ir-top` | pass (`f06e85f`): VDD 1.10%, VSS 1.07% (1.92% and 1.93% at the worst slice cell with the slice's own drop, against 2.5%, not judged) | pass (`f06e85f`): VDD 1.10%, VSS 1.07%, read against the ECO's limits |
| floorplan, pins, bands, macros, chains, layers | `check-floorplan-top`, `check-floorplan-top-routed`, `check-floorplan-top-eco`, and their bad inputs | pass (`f06e85f`): the placed and the routed base; the 7 bad inputs fail, each with its fault | pass on the routed ECO layout, and its 2 bad inputs fail (`f06e85f`) |
| port budgets at 625 and 600 ps, by port group | `report-eco-budgets` (a report; the ECO sign-off's `sdc` check holds the budgets) | not part of `checks` | not part of `checks-eco`; run after the run of `198ff08`: fail, NoC inputs -69.3 ps at SS; other groups and hold met |

## Status

Closed: the specification (`doc/`), the protocol models, the full RTL of both levels (frozen;
doc/plan.rst, RTL freeze), the testbench with its twelve runs, mutants and coverage (all in
CI), the constraints by mode, both levels routed to GDS on their designed floorplans, the I/O
ECO revision (its RTL and testbench patch in `eco/`, its constraints
`constraints/jarrah_msc_eco.sdc` at 625 and 600 ps, its sign-off configuration and its layout
stage `make finish-top-eco`), the hand-off views of all three (`make handoff`,
doc/integration.rst), and the closure pass (runs/05_closure.rst):

- The NoC crossings: each NoC pin on its own M7 track over slices 1 and 2, its buffers at its
  x, a spacing rule of 0.096 um on every crossing, and M2 to M6 closed over the slice rows, so
  that every crossing runs on M7. The top's slews pass at every corner (299 pins over the
  limit before).
- The top's clock tree: our own trunk to one node per slice column, which feeds the column's
  slices and, behind a delay chain, the column's own registers behind their gates and gate
  copies. With the repair's padding of met ends turned off (`tools/`), 13,650 hold buffers
  against 65,771.
- The top's IR drop: `make check-ir-top` solves the top's grid flat with the slices' grids and
  loads beneath it and stands in for the command's figure. It needs the chip's M8 feed points
  every 15 um (doc/integration.rst).
- Mutant survivors: the slice's `threshold[0]` is caught by an odd-threshold run; the
  dirty-row table's reset stuck at 1 differs only after a one-cycle core reset, which the
  interface rules out (at least four cycles); the merge node's `~head_valid` stuck at 1 is
  equivalent (an induction proof: both inputs are taken only with the buffer empty).
- The south strip of 4.32 um for the link's port buffers in the ECO revision, and the locked
  limits' cell counts and die-area goals, which both levels meet.
- The I/O ECO revision's link (design review rows 24 and 26): its 1,075 pins at x = 568.46 to
  897.17 um on the south edge, routed with the crossings west of the spine's cut, and its
  outputs at 600 ps without a relaunch register (+29.1 ps at SS in the run of commit
  `198ff08`; +13.8 ps in the release run).
- The ECO revision's receive credit (design review row 28): it returns 3 cycles after the
  fill, as in the base (commit `0bf679b`); in the bench's flow test
  `registered_rx_credit_rate`, with a controller that counts the credit a cycle after
  sampling it, 48 fills over the eight slices end 94 cycles after the first.
- The ECO stage's repair rounds go on while the flow reads a slew or capacitance over the
  limits (commit `1918ed0`), which cleared the one slew pin of the layout of commit
  `e6ac6ab`.
- `make signoff` runs the ECO revision's own checks on its layout (`checks-eco`), and the
  deck's second draw on the ECO revision is clean, like those of the slice and the base.
- The ECO revision's port budgets (design review row 30): its sign-off configuration includes
  its own locked limits (`signoff/jarrah_msc_eco.limits.toml`, NoC at 0.625 ns and link at
  0.6 ns), so its `sdc` check fails constraints at the base's 500 and 450 ps, as shown once on
  its layout (runs/08_port_limits_and_floorplan.rst); `checks-eco` times its flat netlist with
  its own constraints.
- The top's floorplan targets (design review row 23): `scripts/check_floorplan.tcl` holds the
  top to two rows of four slices, channels of at most 12 um, the pins' sides (the link on the
  south edge below slices 6 and 7, in the base's order, in the ECO revision), M1 to M7 and a
  reserved M7 band of 5 um in every 15 um over the die's height, and the settings to the same
  targets; CI runs it on the placed top and `make signoff` on the placed and routed base and
  the routed ECO revision, each with bad inputs that must fail
  (runs/08_port_limits_and_floorplan.rst).

The outlines (doc/plan.rst, RTL freeze):

| level | die | die area | core |
|---|---|---|---|
| `msc_slice` | 215.00 x 207.63 um | 44,640 um2 | 212.84 x 205.47 um, 47.0% at floorplan |
| `jarrah_msc` | 900.16 x 516.06 um | 464,537 um2 | 898.00 x 513.90 um |

## Use

`make test` runs what CI runs on every landing: the sign-off command's lock, design,
testbench, coverage and mutant checks, the SRAM unit tests, the slice through global placement
with its constraint, macro and supply checks, equivalence of that netlist to the RTL, the
early constraint checks of both levels, the floorplan check of both levels placed (the top's
with its bad inputs), and the testbench on the I/O ECO
revision's patched copy. `make place-slice` and `make place-top` run the layout flow to
placement, `make finish-slice`, `make finish-top` and `make finish-top-eco` to GDS, and
`make signoff` rebuilds all three and runs a whole sign-off of each, then the own checks.
`make handoff` writes the hand-off views with their manifest and `make handoff-verify` checks
its checksums. `runs/signoff.csv` is written by the sign-off command (`signoff run ...
--record`), which compares each later run's main figures with it. `make model` runs the
protocol models (it needs Debian's `rumur`). CI passed in 22 minutes on a clean clone of commit
`a8cc4d7` with an empty home folder (eight sign-off jobs, beside the layout build of the run
of that commit); it builds the slice to GDS and the top through placement for the floorplan
checks. Commit `a8cc4d7`'s files other than records and documents are those of this
commit.

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD and KLayout. The synthesis,
layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, integration notes |
| `rtl/`, `sram/` | RTL, one module per file; SRAM simulation models |
| `tb/`, `tests/cases/` | testbench, reference and controller models; unit tests; model test cases |
| `model/` | protocol models |
| `constraints/`, `flow/`, `scripts/` | constraints by level and mode; layout settings and scripts; own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `eco/` | the I/O ECO revision's RTL and testbench patch |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
