# Jarrah-MSC

Jarrah-MSC is the memory-side cache in front of one DDR5 channel of a server processor. It
holds 256 KB in eight slices, takes one full-line NoC request per cycle, and writes dirty lines
back to the memory controller grouped by DRAM row before they are evicted. It is built in
ASAP7 at 800 MHz as two hardened levels: `msc_slice` (placed eight times) and the top
`jarrah_msc`, with the NoC port, the controller link and an AXI4-Lite register block.

![The top after detailed placement: eight slices in two rows across the spine](doc/images/jarrah_msc_placed.png)

The figures below come from the tree of commit `e9e7914`. The design is **not signed off**:
both levels are placed, and no clock tree, routing or sign-off run has been made yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.25 ns | slice -5.4 ps, top met (placement, ideal clocks) | Placement of both levels |
| read hit, first response beat | at most 12 cycles | 11 | testbench `+test=workload` |
| requests accepted per 1,000 cycles | 1,000 | 1,000 | testbench `+test=workload` |
| writeback flits per 1,000 cycles | 1,000 | 1,000 | testbench `+test=workload` |
| slice starting utilization | 47% | 47.0% at floorplan, 48.4% placed | Placement of both levels |
| channels between slices | at most 12 um | 10 um | Placement of both levels |
| SLVT share of cells | at most 35% | slice 3.1%, top 2.8% (placed) | Placement of both levels |
| slice cells (planned 28,000; limit file 56,000) | | 35,069 synthesized | Sizes and the write-queue depth |
| top cells (planned 16,000; limit file 32,000) | | 40,815 synthesized | Sizes and the write-queue depth |
| setup and hold in every mode and corner, routed | sign-off | not run | |
| static IR drop | 1.0% slice, 1.5% top | not run | |
| DRC, LVS, antennas | sign-off | not run | |
| port budgets after the ECO | 625 / 600 ps | not started | |

## Status

Closed: the specification (`doc/`), the protocol models, the full RTL of both levels, the
testbench with its twelve runs, the constraints by mode, and both levels through detailed
placement on their designed floorplans, within 5% of the period.

Open:

- The testbench catches 25 of 30 mutants drawn over all modules, where 26 are needed; better
  tests for the survivors are the next work.
- The top's synthesized size (40,815 cells) is above its planned 32,000-cell limit, though
  within the size check's allowance; the corrected estimates are in `runs/`.
- Clock trees, routing, GDS and the whole sign-off at both levels, flat timing across the
  hierarchy, the scan shift simulation, coverage, RTL freeze, the hand-off views and the I/O
  ECO revision have not been started.
- The flow's own layout mode gives the scan ports an eight-cycle multicycle path, which rests
  on the shift protocol; the scan shift simulation that asserts it is not written yet.

## Use

`make test` runs what CI runs on every landing: the sign-off command's lock, design,
testbench and mutant checks, the SRAM unit tests, the slice through global placement with its
constraint, macro and supply checks, equivalence of that netlist to the RTL, the early
constraint checks of both levels, and the floorplan check. `make place-slice` and
`make place-top` run the layout flow, `make model` the protocol models (it needs Debian's
`rumur`).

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
