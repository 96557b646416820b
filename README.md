# Jarrah-MSC

Jarrah-MSC is the memory-side cache in front of one DDR5 channel of a server processor. It
holds 256 KB in eight slices, takes one full-line NoC request per cycle, and writes dirty lines
back to the memory controller grouped by DRAM row before they are evicted. It is built in
ASAP7 at 800 MHz as two hardened levels: `msc_slice` (placed eight times) and the top
`jarrah_msc`, with the NoC port, the controller link and an AXI4-Lite register block.

![The top after routing: eight slices in two rows across the spine](doc/images/jarrah_msc_routed.png)

The figures below come from the tree of commit `52fb926` (runs/runs.rst names each run). The
design is **not signed off**: both levels are routed to GDS, the slice's whole sign-off fails
on IR drop alone (besides its record), and the top has had only its timing groups run.

| target | limit | measured | run |
|---|---|---|---|
| core clock 1.25 ns, SS 0.63 V 100 C, setup | slack at least 0 | slice +74.4 ps (sign-off), top +11.5 ps (sign-off timing groups) | second slice sign-off; top slew repair ECO |
| hold, every mode and corner | slack at least 0 | slice +2.4 ps, top +13.4 ps | as above |
| slew, capacitance, fanout | Liberty limits | slice clean; top 211 slews over 320 ps at SS | as above |
| read hit, first response beat | at most 12 cycles | 11 | testbench `+test=workload` |
| requests accepted per 1,000 cycles | 1,000 | 1,000 | testbench `+test=workload` |
| writeback flits per 1,000 cycles | 1,000 | 1,000 | testbench `+test=workload` |
| static IR drop, slice share | 1.0% | VDD 1.006%, VSS 1.82% | second slice sign-off |
| static IR drop, top share | 1.5% | not run | |
| slice DRC, LVS, equivalence, routing | clean | clean (DRC on 93 of 462 windows, as the deck samples) | second slice sign-off |
| slice starting utilization | 47% | 47.0% at floorplan | Placement of both levels |
| channels between slices | at most 12 um | 10 um | Placement of both levels |
| SLVT share of cells | at most 35% | slice 0.3%, top 6.9% of its own cells, 1.7% with its blocks (routed) | `make check-slvt-*` on the routed layouts |
| slice clock against the top's registers it meets | within 62.5 ps | worst u_slice2, 60.6 ps early at SS; FF comfortable | `make check-skew-top` on the routed layouts |
| flat timing across the hierarchy | slack at least 0 | func SS setup +76.3 ps, func FF hold +8.2 ps between registers; shift passes too | `make check-flat-timing` on the routed layouts |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | testbench mutant run |
| slice cells (planned 28,000; limit file 56,000) | | 35,069 synthesized | Sizes and the write-queue depth |
| top cells (planned 16,000; limit file 32,000) | | 40,815 synthesized | Sizes and the write-queue depth |
| port budgets after the ECO | 625 / 600 ps | not started | |

## Status

Closed: the specification (`doc/`), the protocol models, the full RTL of both levels, the
testbench with its twelve runs and mutants, the constraints by mode, both levels placed on
their designed floorplans within 5% of the period, and both levels routed to GDS.

Open (each with its figure in `signoff/pending`):

- Slice IR drop, VDD 1.006% and VSS 1.82% against its 1.0% share, at the middle SRAMs and the
  dirty-row table; a denser M5 grid over them is the next change.
- Top: 211 slew violations (68 on NoC inputs whose wires cross a north slice on M7 with no
  row for a buffer) and two port buffers removed by the repair; its whole sign-off has not
  been run, and it carries about 60,000 hold buffers, near the size at which a whole sign-off
  ran out of memory here.
- The top's synthesized size (40,815 cells) is above its planned 32,000-cell limit, though
  within the size check's allowance; the corrected estimates are in `runs/`.
- Own checks (`scripts/checks.mk`, run by `make signoff`), each seen to fail on a bad input:
  the four-state reset check fails on the RTL, because the write flags `rsp_write`,
  `noc_rsp_write` and `mc_tx_write` sit in registers without reset and are unknown until the
  first transfer (listed in `signoff/pending`). The top's scan shift simulates one slice
  with the top's own chains and traces the wiring of all 144; flat timing's port paths are
  reported, not judged, since a flat run moves the mean clock reference.
- Coverage in CI, RTL freeze, the hand-off views and the I/O ECO revision have not been
  started.
- The flow's own layout mode gives the scan ports an eight-cycle multicycle path, which rests
  on the shift protocol that the scan shift simulation asserts.

## Use

`make test` runs what CI runs on every landing: the sign-off command's lock, design,
testbench and mutant checks, the SRAM unit tests, the slice through global placement with its
constraint, macro and supply checks, equivalence of that netlist to the RTL, the early
constraint checks of both levels, and the floorplan check. `make place-slice` and
`make place-top` run the layout flow to placement, `make finish-slice` and `make finish-top` to
GDS, and `make signoff` rebuilds both levels and runs a whole sign-off of each. `make model`
runs the protocol models (it needs Debian's `rumur`). CI takes about 23 minutes.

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
