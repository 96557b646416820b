Runs
====

Every run of the layout flow that decided something is in this table, failed ones too, with a
record beside it. Timing is at the SS corner with 5% derates (10% on the SRAMs, whose views are
typical only, so those figures are estimates), 40 ps of setup uncertainty and ideal clocks,
on placement parasitics. Hold is the worst of SS and FF. Overflow and DRC counts come from
global and detailed routing, which no run has reached yet.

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
========================= ======== ============ ========= ========== ======== ======== ===== ==========================

Records: Sizes and the write-queue depth (first synthesis), Placement of both levels (first
placement and the west fill register). The runs were made from the tree of commit ``e9e7914``
with ``make place-slice views-slice place-top``, four threads.
