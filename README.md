# Jarrah-MSC

Jarrah-MSC is the memory-side cache in front of one DDR5 channel of a server processor. It
holds 256 KB in eight slices, takes one full-line NoC request per cycle, and writes dirty lines
back to the memory controller grouped by DRAM row before they are evicted. It is built in
ASAP7 at 800 MHz as two hardened levels: `msc_slice` (placed eight times) and the top
`jarrah_msc`, with the NoC port, the controller link and an AXI4-Lite register block.

![The top after routing: eight slices in two rows across the spine](doc/images/jarrah_msc_routed.png)

The figures below come from the layouts of commit `068e913`, which rebuilt those of commit
`144ea69` (`make finish-slice views-slice finish-top` on four threads; the final netlists are
byte-identical to the hand-off manifest's of `144ea69`), and from the whole sign-off of each
level on them (`signoff run ... --record`, runs/signoff.csv), each run alone on the machine.
HEAD's base is that layout: the changes for the I/O ECO's NoC budget that followed (commits
`8a14366` to `08703ae`, design review row 25) met 625 ps on the base but stopped the ECO's
routing, and commit `8abeaca` reverted them (runs/05_closure.rst). The slice is **signed off**
(`SIGNOFF PASS`). The top is **not**: its whole run passed every check, DRC on its 947
windows included (0 markers beyond a stock block's), except the IR drop, whose two `tool:`
rows stand open with the project's own check passing in their place (below), and `levels`,
which failed because commit `cc65d43` changed the ingress's RTL in the checkout while the run
was going, so that the slice's sign-off no longer matched the tree; `--only levels` passes on a
clean checkout of `068e913` and at HEAD. The I/O ECO revision is **not** signed off
(runs/06_io_eco.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock 1.25 ns, SS 0.63 V 100 C, setup | slack at least 0 | slice +87.3 ps, top +46.5 ps | whole sign-offs |
| hold, every mode and corner | slack at least 0 | slice +5.6 ps, top +5.0 ps (FF) | whole sign-offs |
| slew, capacitance, fanout | Liberty limits | clean at both levels, every corner | whole sign-offs |
| read hit, first response beat | at most 12 cycles | 11 | testbench `+test=workload` |
| requests accepted per 1,000 cycles | 1,000 | 1,000 | testbench `+test=workload` |
| writeback flits per 1,000 cycles | 1,000 | 1,000 | testbench `+test=workload` |
| static IR drop, slice share | 1.0% | VDD 0.62%, VSS 0.62% | slice whole sign-off |
| static IR drop, top share | 1.5% | VDD 1.10%, VSS 1.07% at the slice landings, top cells 0.45% and 0.43% (`make check-ir-top`, which stands in for the command's figure); the command reads VDD 3.95%, VSS 3.94% at the one node where it puts each slice's current (`tool:` rows, seen again in signoff 1.6d) | own check on the layouts of `144ea69`; top whole sign-off |
| DRC | clean | slice: 93 of 462 windows in each of two draws (the run's and `--seed 2`); top: 947 of 4,732 windows, 0 markers beyond a stock block's | whole sign-offs; slice `--only drc --seed 2` |
| LVS, equivalence, routing | clean | clean at both levels | whole sign-offs |
| line and branch coverage | 90% | 100% of lines and of branches at both levels (two saturation arms excluded with their reason) | whole sign-offs, and CI |
| mutants caught | 26 of 30, 14 of 20 | slice 30 of 30 and 19 of 20; top 30 of 30 and 19 of 20 (survivor #106, judged equivalent) | whole sign-offs |
| cells (limit file) | slice 70,000, top 82,000 | 35,205 and 40,864 at synthesis | whole sign-offs |
| die area (goal) | slice 44,700 um2, top 464,600 um2 | 44,640 and 464,537 um2 | whole sign-offs |
| slice starting utilization | 47% | 47.0% at floorplan | Placement of both levels |
| channels between slices | at most 12 um | 10 um | Placement of both levels |
| SLVT share of cells | at most 35% | slice 0.5%, top 7.1% (1.5% with its slices) | `make check-slvt-*` on the layouts of `144ea69` |
| slice clock against the top's registers it meets | within 62.5 ps | pass at SS, TT and FF; the AXI port registers within 10.5 ps of their mean at SS | `make check-skew-top` on the layouts of `144ea69`; clocks check of the top whole sign-off |
| flat timing across the hierarchy | slack at least 0 | setup +87.3 ps, hold +5.0 ps between registers, func and shift at SS and FF (port paths are judged by sign-off) | `make check-flat-timing` on the layouts of `144ea69` |
| top's hold buffers | (aim about 6,000) | 13,650 of 93,932 standard cells (65,771 of 142,919 in the second pass) | final DEF, runs/runs.rst |
| NoC port at 625 ps on the base layout (the link is rebuilt by the ECO) | slack at least 0 | HEAD (`068e913`'s layout): NoC inputs -78.5 ps at SS (4 ends), outputs +71.1 ps; commit `08703ae` (reverted): +10.9 and +125.6 ps on the flow's extraction | `make report-eco-budgets` |
| port budgets after the ECO, ECO instance count | 625 / 600 ps, at most 20% | on the base of `068e913` with the scripts of `dc7eaed`: NoC inputs -68.4 ps at SS (4 ends, review row 25, the base's); NoC outputs, link inputs and outputs met; hold met; slews clean at every corner (worst 279.6 ps at SS); 7.69% added or moved | ECO partial sign-off, runs/06_io_eco.rst |
| ECO revision: equivalence, LVS, scan shift, four-state, flat timing | pass | all pass on the ECO's layout of `068e913`'s base; DRC and a whole sign-off not run | `--only equiv,lvs`; own checks on the ECO's netlist |

## Status

Closed: the specification (`doc/`), the protocol models, the full RTL of both levels (frozen;
doc/plan.rst, RTL freeze),
the testbench with its twelve runs, mutants and coverage (both in CI), the constraints by
mode, both levels routed to GDS on their designed floorplans, a whole sign-off of each level
in both modes (the slice's passes; the top's as above), the project's own checks on the final
layouts, and the hand-off views (`make handoff`, doc/integration.rst). The closure pass
(runs/05_closure.rst):

- The NoC crossings: each NoC pin on its own M7 track over slices 1 and 2, its buffers at its
  x, a spacing rule of 0.096 um on every crossing, and M2 to M6 closed over the slice rows, so
  that every crossing runs on M7. The top's slews pass at every corner (299 pins over the
  limit before).
- The top's clock tree: our own trunk to one node per slice column, which feeds the column's
  slices and, behind a delay chain, the column's own registers behind their gates and gate
  copies. With the repair's padding of met ends turned off (`tools/`), 13,650 hold buffers
  against 65,771. The register clock's gate is balanced against its own branches after the
  tree, which took the AXI port registers' skew from 192.3 ps, over the bound of 125, to
  within 10.5 ps of their mean.
- Hold at the ports: the timing ECO chooses the port budgets' reference register again on its
  extracted wires and keeps 20 ps of hold margin at the ports, where sign-off had read
  -1.5 ps on a NoC input.
- The top's DRC: the whole run's deck finished on all 947 sampled windows, clean.
- The top's IR drop: `make check-ir-top` solves the top's grid flat with the slices' grids and
  loads beneath it and stands in for the command's figure. It needs the chip's M8 feed points
  every 15 um (the integration notes).
- Mutant survivors: the slice's `threshold[0]` is caught by an odd-threshold run. The
  dirty-row table's reset stuck at 1 differs only after a one-cycle core reset, which the
  interface rules out (at least four cycles); the merge node's `~head_valid` stuck at 1 is
  equivalent (an induction proof: both inputs are taken only with the buffer empty).
- The south strip of 4.32 um for the link's port buffers in the ECO revision, and the locked
  limits' cell counts and die-area goals, which both levels meet.
- The I/O ECO's last link crossing slew: a crossing with a neighbour one track away on each
  side is routed again on a free track (runs/06_io_eco.rst); the ECO's electrical check
  passes at every corner.

The outlines (doc/plan.rst, RTL freeze):

| level | die | die area | core |
|---|---|---|---|
| `msc_slice` | 215.00 x 207.63 um | 44,640 um2 | 212.84 x 205.47 um, 47.0% at floorplan |
| `jarrah_msc` | 900.16 x 516.06 um | 464,537 um2 | 898.00 x 513.90 um |

Open (with its figure in `signoff/pending` where the sign-off command judges it):

- The top's sign-off: the whole run of the layouts of `068e913` failed `levels` (above) and
  holds the IR drop's `tool:` rows open; every other check passed. Next: `make signoff` from a
  clean checkout, which rebuilds and signs off both levels and the ECO revision; the top's
  DRC alone took 2 h 20 min of its run at 11 jobs.
- Top, IR drop (`tool:` rows): the command puts each slice's whole current (about 150 mA) on
  one node at the slice's middle and reads VDD 3.95% (24.9 mV) and VSS 3.94% (24.8 mV) there,
  which counts the slice's own M6 spreading that the slice's run holds to 0.62%. The top's own
  cells read at most 0.50% (VDD) and 0.53% (VSS) in the same run. `make check-ir-top` stands
  in (above).
- The base's NoC port at the ECO's 625 ps (design review row 25): HEAD's base reads -78.5 ps
  at SS on the head gate's enable. Commit `08703ae` closed it on the base (+10.9 ps on the
  flow's extraction, head registers' clock slew at most 54.0 ps at TT against 60): the head
  gate split into copies that each drive a run of at most 16 registers within 50 um, the
  ingress's slice hashed from the registered address, and the NoC port timed at 625 ps in
  the constraints' layout mode. The ECO's layout stage on that base stopped with 2,779
  routing violations in the spine at x = 620 to 660 um, so the changes were reverted; nine
  layouts were tried (runs/05_closure.rst). Next: the same changes with the spine east of
  x = 600 um cleared for the link's crossing of the cut (review row 24).
- The top's hold buffers: 13,650, against an aim of about 6,000; the floor was not derived.
  Most serve links inside a unit and between neighbouring units behind different gates, and
  scan links between them (design review rows 20 and 22, open).
- The slice's hold buffers (19,177): the margin stays at 12 ps, the measured difference
  between the flow's hold (+12.0 ps) and sign-off's (+5.6 ps) plus the 4 to 6 ps by which
  flat timing reads a block's hold worse than the block alone; the chains are still stitched
  by location, not by clock leaf.
- Mutant survivors within the bars: the slice's #107 (the dirty-row table's reset stuck at 1,
  out of the interface's reset rule) and the top's #106 (equivalent).
- The I/O ECO revision: the RTL and testbench patch (`eco/`, a landing register on every link
  input, the link's valid, write and credit outputs straight from flops), its constraints
  (`constraints/jarrah_msc_eco.sdc`, 625 and 600 ps), its sign-off configuration
  (`signoff/jarrah_msc_eco.toml`) and its layout stage (`make finish-top-eco`, 7.69% of the
  top's instances added or moved, clock tree and slices unchanged) exist, and the testbench
  passes on the patched copy (`make ci-eco`). On the base of `068e913` its partial sign-off
  passes frozen, placement, electrical and clocks and fails only on the base's NoC inputs of
  row 25 (-68.4 ps); equivalence to the patched RTL, LVS, the scan shift through the chains
  that hold the landing registers, the four-state check on the patched RTL and flat timing
  (func and shift, SS and FF, +5.6 ps of hold between registers) pass (runs/06_io_eco.rst).
  Not run on it: DRC and a whole sign-off. Review rows 24, 26 and 28
  (the link's wires west of the spine's cut, the link outputs, the receive-credit loop) stay
  open until a whole sign-off of the revision.
- Release 1.0 waits for the ECO revision. The slice's second draw of the deck (`--seed 2`)
  passed; the top's second draw has not been run.

Own checks (`scripts/checks.mk`, run by `make signoff`, each seen to fail once on a bad input)
on the final layouts of commit `144ea69`, whose netlists those of `068e913` repeat byte for
byte:

| check | make target | result |
|---|---|---|
| scan shift through every chain | `check-scan-slice`, `check-scan-top` | pass: the slice's 16 chains (longest 1,098 flops); the top's 16 chains and `u_slice0`'s simulated, the other slices' chains traced in the netlist |
| four-state reset | `check-four-state` | pass at both levels (70 and 111 cycles) |
| SLVT share | `check-slvt-slice`, `check-slvt-top` | 0.5% and 7.1% |
| clock insertion and skew | `check-skew-slice`, `check-skew-top` | pass at SS, TT and FF |
| flat timing | `check-flat-timing` | pass, func and shift at SS and FF |
| top's IR share | `check-ir-top` | pass: VDD 1.10%, VSS 1.07% (limit 1.5%); with the slices' own drop, 1.92% and 1.93% at the worst slice cell against 2.5% (not judged) |

## Use

`make test` runs what CI runs on every landing: the sign-off command's lock, design,
testbench, coverage and mutant checks, the SRAM unit tests, the slice through global placement with its
constraint, macro and supply checks, equivalence of that netlist to the RTL, the early
constraint checks of both levels, and the floorplan check. `make place-slice` and
`make place-top` run the layout flow to placement, `make finish-slice` and `make finish-top` to
GDS, and `make signoff` rebuilds both levels and runs a whole sign-off of each, then the own
checks. `runs/signoff.csv` is written by the sign-off command (`signoff run ... --record`),
which compares each later run's main figures with it. `make model`
runs the protocol models (it needs Debian's `rumur`). `make ci-eco` applies the I/O ECO
revision's patch to a copy and runs the testbench on it. CI took 28 minutes on a clean clone
of commit `cc05335`, with four sign-off jobs beside other runs.

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD and KLayout. The synthesis,
layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, protocol models |
| `rtl/`, `sram/` | RTL, one module per file; SRAM simulation models |
| `tb/`, `tests/cases/` | testbench, reference and controller models; unit tests; model test cases |
| `model/` | protocol models |
| `constraints/`, `flow/`, `scripts/` | constraints by level and mode; layout settings and scripts; own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `eco/` | the I/O ECO revision's RTL and testbench patch |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
