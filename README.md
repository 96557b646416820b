# Jarrah-MSC

Jarrah-MSC is the memory-side cache in front of one DDR5 channel of a server processor. It
holds 256 KB in eight slices, takes one full-line NoC request per cycle, and writes dirty lines
back to the memory controller grouped by DRAM row before they are evicted. It is built in
ASAP7 at 800 MHz as two hardened levels: `msc_slice` (placed eight times) and the top
`jarrah_msc`, with the NoC port, the controller link and an AXI4-Lite register block.

![The top after routing: eight slices in two rows across the spine](doc/images/jarrah_msc_routed.png)

The figures below come from the tree of commit `489594a` (runs/runs.rst names each run). The
slice is **signed off** (`SIGNOFF PASS` on its whole run). The top is **not**: its whole run
(`SIGNOFF FAIL`, 27 checks passed) fails on slew at the far ends of the NoC crossings over the
north slices, and on IR drop as the command reads it at the slices' middle nodes (`tool:`
rows, below).

| target | limit | measured | run |
|---|---|---|---|
| core clock 1.25 ns, SS 0.63 V 100 C, setup | slack at least 0 | slice +87.3 ps, top +57.1 ps | slice and top whole sign-offs |
| hold, every mode and corner | slack at least 0 | slice +5.6 ps, top +8.8 ps | as above |
| slew, capacitance, fanout | Liberty limits | slice clean; top 299 pins over 320 ps at SS, all at far ends of NoC crossings | as above |
| read hit, first response beat | at most 12 cycles | 11 | testbench `+test=workload` |
| requests accepted per 1,000 cycles | 1,000 | 1,000 | testbench `+test=workload` |
| writeback flits per 1,000 cycles | 1,000 | 1,000 | testbench `+test=workload` |
| static IR drop, slice share | 1.0% | VDD 0.62%, VSS 0.62% | slice whole sign-off |
| static IR drop, top share | 1.5% | 0.90% (VDD) and 0.97% (VSS) at the top's own cells; 5.15% at the single node where the command puts each slice's current (`tool:` row) | top whole sign-off |
| DRC, LVS, equivalence, routing | clean | slice and top clean (DRC on 93 of 462 and on 947 of 4,732 windows, as the deck samples) | whole sign-offs |
| line and branch coverage | 90% | 100% of lines, 99.2% (slice) and 99.5% (top) of branches; the two arms left are excluded with their reason | coverage, run in CI |
| mutants caught | 26 of 30, 14 of 20 | slice 29 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | mutant runs of both whole sign-offs |
| slice starting utilization | 47% | 47.0% at floorplan | Placement of both levels |
| channels between slices | at most 12 um | 10 um | Placement of both levels |
| SLVT share of cells | at most 35% | slice 0.5%, top 6.8% of its own cells, 1.9% with its blocks | `make check-slvt-*` on the final layouts |
| slice clock against the top's registers it meets | within 62.5 ps | worst u_slice2/u_slice6, their registers' middle 54.8 ps after their top neighbours' mean at SS (32.7 ps at FF) | `make check-skew-top` |
| flat timing across the hierarchy | slack at least 0 | func SS setup +87.3 ps, func FF hold +5.6 ps between registers (ports: +46.1 and +13.1 ps); shift passes too (SS hold +29.9 ps, FF hold +5.6 ps) | `make check-flat-timing` |
| slice cells (planned 28,000; limit file 56,000) | | 35,216 synthesized | Sizes and the write-queue depth |
| top cells (planned 16,000; limit file 32,000) | | 40,872 synthesized | Sizes and the write-queue depth |
| port budgets after the ECO | 625 / 600 ps | not started | |

## Status

Closed: the specification (`doc/`), the protocol models, the full RTL of both levels, the
testbench with its twelve runs, mutants and coverage (both in CI), the constraints by mode,
both levels routed to GDS on their designed floorplans, a whole sign-off of each level in both
modes (slice PASS, top FAIL on the two items below), the project's own checks on the final
layouts, and the **RTL freeze**: the RTL is frozen
at this tree, after its last change (the write flags qualified by their valid, from the
four-state reset check). Later RTL changes need a reason from a report, a review or a failing
test. The outlines (doc/plan.rst, RTL freeze):

| level | die | die area | core |
|---|---|---|---|
| `msc_slice` | 215.00 x 207.63 um | 44,640 um2 | 212.84 x 205.47 um, 47.0% at floorplan |
| `jarrah_msc` | 900.16 x 511.74 um | 460,648 um2 | 898.00 x 509.58 um |

Open (with its figure in `signoff/pending` where the sign-off command judges it):

- Top, slew: 299 pins over the library's 320 ps at SS, all at the far ends of the NoC
  crossings (210 um of M7 over a north slice, with no row beneath). Each crossing is driven by
  a BUFx12f and kept from repair; the ECO that gave 111 of them the 0.16 um M7 width left more
  pins over (299) than the layout before it (81). The widening is to be taken back, or given to
  every crossing with the M7 tracks counted.
- Top, IR drop (`tool:` rows): the command puts each slice's whole current on one node at the
  slice's middle and reads 5.15% there, counting the slice's own M6 spreading that the slice's
  run already holds to its share (0.62%). The top's own cells read at most 0.90% (VDD) and
  0.97% (VSS) in the same run, against the top's 1.5% share. The own check that should stand
  in (each slice's current spread over its M6 landings) is not written yet.
- The top's hold buffers: about 66,000 of its 142,000 standard cells. The top's own tree is
  about 1,050 ps deep at SS, because the clock enters at the west end of the 900 um spine, and
  the derates on that depth leave most flop-to-flop links short of hold.
- Mutant survivors (within the bars, no better test written yet): in the slice's draw,
  `threshold[0]` stuck at 0 in the slice's configuration register (a run with an odd
  dirty-row threshold would catch it) and the dirty-row table's reset stuck at 1 as seen by
  the pipeline's clean event; in the top's draw, `~head_valid` stuck at 1 in a column merge
  node's skid logic (`msc_merge_node.v`, line 50).
- The top's synthesized size (40,872 cells) is above its planned 32,000-cell limit, though
  within the size check's allowance; the corrected estimates are in `runs/`.
- The hand-off views through make and the I/O ECO revision have not been started.
- The flow's own layout mode gives the scan ports an eight-cycle multicycle path, which rests
  on the shift protocol that the scan shift simulation asserts.

Own checks (`scripts/checks.mk`, run by `make signoff`, each seen to fail once on a bad input)
all pass on the final layouts: four-state reset (both levels), scan shift (the slice's 16
chains; at the top its own 16 and one slice's 16 simulated, all 144 traced), SLVT share, clock
insertion and skew (slice and top), and flat timing in the functional mode at SS and FF
and in the shift mode.

## Use

`make test` runs what CI runs on every landing: the sign-off command's lock, design,
testbench, coverage and mutant checks, the SRAM unit tests, the slice through global placement with its
constraint, macro and supply checks, equivalence of that netlist to the RTL, the early
constraint checks of both levels, and the floorplan check. `make place-slice` and
`make place-top` run the layout flow to placement, `make finish-slice` and `make finish-top` to
GDS, and `make signoff` rebuilds both levels and runs a whole sign-off of each, then the own
checks. `runs/signoff.csv` is written by the sign-off command (`signoff run ... --record`),
which compares each later run's main figures with it. `make model`
runs the protocol models (it needs Debian's `rumur`). CI took about 20 minutes on a clean clone
of commit `489594a`.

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
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions |
