Runs
====

Every run of the layout flow that decided something is in this table, failed ones too, with a
record beside it. Timing is at the SS corner with 5% derates (10% on the SRAMs, whose views are
typical only, so those figures are estimates) and 40 ps of setup uncertainty. Up to
placement the clocks are ideal and the wires estimated from the placement. Hold is the worst
of SS and FF.

========================= ======== ============ ========= ========== ======== ======== ===== ==========================
run                       level    stage        WNS (ps)  TNS (ps)   hold     overflow DRC   area (um2)
========================= ======== ============ ========= ========== ======== ======== ===== ==========================
first synthesis           slice    synthesis    (est.)    (est.)     --       --       --    20,602 (41,873 cells)
``VWQ_DEPTH`` 8           slice    synthesis    (est.)    (est.)     --       --       --    18,996 (35,069 cells)
first placement           slice    detailed     -5.4      -5.4       +5.1     --       --    8,936 cells + 12,239 SRAM
                                   placement
first placement           top      detailed     -105.7    -4,093     +11.5    --       --    900.16 x 507.42 die
                                   placement
west fill register        top      detailed     met       0          +6.3     --       --    900.16 x 507.42 die
                                   placement
SRAMs on leaf nets        slice    clock tree   +4.3      0          -88.2    --       --    hold cap reached
buffer for each SRAM pin  slice    clock tree   +33.2     0          -36.4    --       --    hold cap reached
hold cap 40%              slice    GDS          +37.4     0          +8.0     41       0     22,919 (52%)
first slice sign-off      slice    sign-off     -135.1    -362       +3.5     41       --    same layout
top, M5 slice pins        top      global       --        --         --       --       --    7,280 pins unreached
                                   route
M3 slice pins             slice    GDS          +44.1     0          +12.0    70       0     same die
top, M3 slice pins        top      GDS          +12.0     0          -40.6    1,544    0     900.16 x 507.42 die
top timing ECO            top      GDS          +6.2      0          +14.1    --       0     same die
second slice sign-off     slice    sign-off     +74.4     0          +2.4     70       0     10,659 cells + 12,239 SRAM
top slew repair ECO       top      sign-off     +11.5     0          +13.4    --       --    open: 211 slews
                                   timing
M5 1.8 um over SRAMs      slice    sign-off     --        --         --       --       --    drop VSS 1.06% (stopped)
middle macros aligned     slice    sign-off     +87.3     0          +5.6     209      0     SIGNOFF PASS, drop 0.62%
north strip, H-tree       top      sign-off     (pass)    0          (pass)   --       --    105 slews; stopped in drc
crossings kept            top      sign-off     +26.2     0          +8.6     27       0     81 slews
                                   timing
wide M7 crossings ECO     top      sign-off     +57.1     0          +8.8     27       0     299 slews; drop (tool)
crossing rule             top      sign-off     +43.8     0          +7.8     241      0     7 slews; 68,695 hold
                                   timing                                                      buffers
column clock tree         top      sign-off     +30.0     0          +12.8    223      0     2 slews; 30,944 hold
                                   timing                                                      buffers
no hold padding           top      sign-off     +71.0     0          +7.4     82       0     1 slew; 12,972 hold
                                   timing                                                      buffers
slice rows closed M2-M6   top      sign-off     SIGNOFF   --         --       87       0     12,840 hold buffers;
                                                see 05                                         whole run
port margin in the timing top      sign-off     +78.4     0          +4.0     87       --    13,051 hold buffers;
ECO                                                                                            reg_clk port skew
register clock branches   top      sign-off     +46.5     0          +5.0     86       --    13,650 hold buffers;
                                                                                               DRC not finished
same layout, rebuilt      top      sign-off     +46.5     0          +5.0     86       0     DRC clean; FAIL levels
(068e913)                                                                                      (see 05), IR open
head multiplexer          top      GDS          +55.1     --         +1.8     --       --    NoC in at 625 ps -57.8;
(row 25, 1)                                                                                    reverted
head gate split           top      GDS          +57.1     --         +10.1    --       --    NoC in at 625 ps -62.0
(row 25, 2)
slice hash after the      top      GDS          +82.0     --         +10.1    --       --    NoC in at 625 ps -20.8
register (row 25, 3)
copies of 24, no tree     top      GDS          +53.6     --         +1.4     --       --    NoC in at 625 ps -31.1
(row 25, 4)
layout mode at 625 ps     top      GDS          +29.2     --         +10.0    --       --    NoC in +39.8; clock slew
(row 25, 5)                                                                                    187.8 ps at TT
compact runs of 16        top      GDS          +12.6     --         -3.9     --       --    NoC in +25.4; clock slew
(row 25, 6)                                                                                    146.4 ps at TT
runs within 40 um         top      GDS          -35.2     --         +10.0    --       --    NoC in -20.6; not
(row 25, 7)                                                                                    committed
wide runs keep a tree     top      GDS          +18.8     --         +10.1    --       --    NoC in +1.6; clock slew
(row 25, 8)                                                                                    165.0 ps; not committed
runs within 50 um         top      GDS          +19.8     --         +10.1    --       --    NoC in +10.9; clock slew
(row 25, 9)                                                                                    54.0 ps at TT
ECO on runs within 50 um  top ECO  detailed     --        --         --       --       2,779 stopped; base changes
                                   route                                                       reverted (8abeaca)
release run (2cf9a3b)     slice    sign-off     +87.3     0          +5.6     --       0     SIGNOFF PASS; DRC clean
                                                                                               in two draws
release run (2cf9a3b)     top      sign-off     +46.5     0          +5.0     --       0     SIGNOFF OPEN: ir
                                                                                               (``tool:`` rows)
release run (2cf9a3b)     top ECO  sign-off     -68.4     -188.8     +6.1     --       0     SIGNOFF FAIL: slack
                                                                                               (row 25), ir, record
ECO recorded (963ba2a)    top ECO  sign-off     -68.4     -188.8     +6.1     --       0     SIGNOFF FAIL: slack
                                                                                               alone; ir open
row 28 run (e6ac6ab)      slice    sign-off     +87.3     0          +5.6     --       0     SIGNOFF PASS
row 28 run (e6ac6ab)      top      sign-off     +46.5     0          +5.0     --       0     SIGNOFF OPEN: ir
                                                                                               (``tool:`` rows)
row 28 run (e6ac6ab)      top ECO  sign-off     -69.3     -189.2     +6.9     --       0     SIGNOFF FAIL: slack
                                                                                               (row 25), electrical
area cap (row 25, 10)     top ECO  detailed     -28.3     -56.1      +4.9     1,199    0     sign-off: NoC in -22.9,
                                   route                                                       9 slews over
same, spacing within 6 um top ECO  detailed     -0.3      -0.3       +4.9     1,199    0     sign-off: NoC in -22.9,
                                   route                                                       3 slews over
layout mode at 660 ps     top      GDS          -93.3     --         +10.1    --       --    ECO stopped at 13
(row 25, 11)                                                                                   violations
slew rounds (1918ed0)     top ECO  sign-off     -69.3     --         --       --       0     slack, electrical only:
                                   (2 checks)                                                electrical pass
run of 198ff08            slice    sign-off     +87.3     0          +5.6     --       0     SIGNOFF PASS
run of 198ff08            top      sign-off     +46.5     0          +5.0     --       0     SIGNOFF OPEN: ir
                                                                                             (``tool:`` rows)
run of 198ff08            top ECO  sign-off     -69.3     -189.2     +6.9     --       0     SIGNOFF FAIL: slack
                                                                                             (row 25) alone; ir open
ECO, base's budgets       top ECO  sign-off     +55.7     --         +6.9     --       --    FAIL sdc (625/600 ps
(8f5b2c3)                          timing                                                    limits), as it should
run of 5bc2803            slice    sign-off     +87.3     0          +5.6     --       0     SIGNOFF PASS
run of 5bc2803            top      sign-off     +46.5     0          +5.0     --       0     SIGNOFF OPEN: ir
                                                                                             (``tool:`` rows)
run of 5bc2803            top ECO  sign-off     -69.3     --         --       --       --    slack fail, sdc pass;
                                   (partial)                                                 drc running at stop
run of f06e85f            slice    sign-off     +87.3     0          +5.6     --       0     SIGNOFF PASS
run of f06e85f            top ECO  sign-off     -69.3     -189.2     +6.9     --       0     SIGNOFF FAIL: slack
                                                                                             (row 25) alone; ir open
run of a8cc4d7            slice    sign-off     +87.3     0          +5.6     --       0     SIGNOFF PASS
run of a8cc4d7            top ECO  sign-off     -69.3     -189.2     +6.9     --       0     SIGNOFF FAIL: levels
(first)                                                                                      (no slice run yet);
                                                                                             discarded
run of a8cc4d7            top ECO  sign-off     -69.3     -189.2     +6.9     --       0     SIGNOFF OPEN: slack
                                                                                             (row 25, pending
                                                                                             miss) and ir
========================= ======== ============ ========= ========== ======== ======== ===== ==========================

From the clock tree on, WNS and hold are those of the flow's own timing with propagated clocks
(extracted wires from the top's routed runs on), overflow is the count of gcell edges that
global routing left over the adjusted capacity, all with free tracks, and DRC is the detailed
router's count, except in the sign-off rows, where it counts the deck's markers beyond a stock
block's.

Records: Sizes and the write-queue depth (first synthesis), Placement of both levels (first
placement and the west fill register), Clock trees, routing and the first sign-off (up to the
top slew repair ECO), Second pass (up to the wide M7 crossings ECO), Closure (up to the ECO on
runs within 50 um, and the tenth and eleventh attempts), I/O ECO revision: the layout stage,
Release 1.0 (the release run and the runs after it), and The I/O ECO revision's port limits
and the top's floorplan check (the base's budgets on the ECO, and the runs of commits
``5bc2803``, ``f06e85f`` and ``a8cc4d7``). In the sign-off rows setup and hold are
sign-off's own worst slack over every mode and corner, "(pass)" where the run stopped before
its figures were written; ``runs/signoff.csv`` holds the figures that ``signoff run --record``
wrote for each level.
The runs up to placement were made from the tree of commit ``e9e7914`` with ``make place-slice
views-slice place-top``, and the later ones with ``make finish-slice views-slice finish-top``,
all on four threads. The second pass was run from the trees of the commits that the README
names, with ``make finish-slice views-slice finish-top``.

Standard cells of the final layouts by kind, written by ``make report-cell-kinds``
(``scripts/cell_kinds.py``, which sorts each instance of a level's final DEF by its name and
cell: ``hold*``; ``rebuffer*``, ``load_slew*``, ``split*``, ``wire*``, ``remap*``,
``max_length*``, ``max_cap*``; ``clkbuf*`` and the clock-gate cells; ``input*``, ``output*``,
``port_buffer*`` and the NoC's and the link's crossing buffers; fill, decap and tap cells and
the macros left out). The slice and the base top are the layouts of commit ``068e913``
(runs ``middle macros aligned`` and ``same layout, rebuilt``), the ECO revision is the ECO
stage of commit ``dc7eaed`` on that base (runs/06_io_eco.rst); the release run's rebuilt
layouts of commit ``2cf9a3b`` give the same counts in every kind (runs/07_release.rst). The
second pass's top is given for comparison:

===================== ================ ================ ================ =================
kind                  slice            top              top, ECO         top, second pass
===================== ================ ================ ================ =================
logic                 34,745           40,813           41,855           --
hold buffers          19,177           13,650           11,461           65,771
other repair buffers  5,331            35,850           36,762           --
clock cells           1,516            1,590            1,590            --
port buffers          1,656            2,029            2,737            --
all                   62,425           93,932           94,405           142,919
===================== ================ ================ ================ =================

The top's other repair buffers are mostly repeaters that the repair puts on the spine's long
buses (``load_slew*``, 19,846 in the base) and the timing repair's rebuffering (``rebuffer*``,
15,824). The ECO removes 5,273 instances of the base's link paths, hold buffers among them,
and adds the link's landing registers' buffers and its crossings (runs/06_io_eco.rst).
