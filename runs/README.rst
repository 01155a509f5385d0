Runs
====

Each run that decided something has a record in this folder. The table gives the last stage that
the run reached and its figures there. Slacks are the worst over the four modes, setup at SS and
hold at FF. Overflow counts global route edges over the capacity left after the reserve (none was
over the real track count). Area is the placed cell area without fill, taps or macros.

===== ============================ ============== ========== ======== ========== ========== ===== ============
run   stage reached                timing from    setup WNS  TNS      hold WNS   overflow   DRC   area (um2)
===== ============================ ============== ========== ======== ========== ========== ===== ============
001   global route                 global routes  met        0 ps     met        55 edges   --    8,513
002   GDS, sign-off timing         sign-off       +57.6 ps   0 ps     +12.7 ps   2 edges    0     8,736
003   GDS, sign-off timing         sign-off       +57.3 ps   0 ps     +12.9 ps   3 edges    0     8,550
004   detailed placement, 3 sizes  placement      +58.2 ps   0 ps     --         --         --    7,669
005   detailed placement           placement      +59.4 ps   0 ps     --         --         --    --
006   GDS, sign-off groups         sign-off       met        0 ps     met        --         0     --
007   GDS, power and ir            flow (eco)     +54.3 ps   0 ps     +15.5 ps   --         0     8,536
008   GDS, sign-off groups         sign-off       met        0 ps     met        --         0     --
009   GDS, whole sign-off (part)   sign-off       +54.6 ps   0 ps     +12.3 ps   --         --    --
010   GDS, whole sign-off          sign-off       +42.6 ps   0 ps     +14.4 ps   --         0     8,612
011   GDS, whole sign-off          sign-off       +43.8 ps   0 ps     +14.8 ps   --         0     8,619
012   GDS, whole sign-off          sign-off       +58.3 ps   0 ps     +15.0 ps   --         0     --
013   simulations of run 011       --             --         --       --         --         --    --
014   GDS, whole sign-off (part)   sign-off       +42.8 ps   0 ps     +15.0 ps   --         0     8,624
015   GDS, whole sign-off          sign-off       +42.8 ps   0 ps     +15.0 ps   --         0     8,624
016   GDS, whole sign-off          sign-off       +46.3 ps   0 ps     +16.1 ps   --         0     8,552
017   global route, six trials     global routes  -2.9 ps    --       --         1 to 20    --    --
018   GDS, whole sign-off          sign-off       +52.9 ps   0 ps     +16.1 ps   --         0     8,512
019   GDS, whole sign-off          sign-off       +52.9 ps   0 ps     +11.6 ps   --         0     8,476
020   GDS, sign-off stopped        flow (eco)     +26.8 ps   0 ps     +10.1 ps   --         --    --
021   GDS, whole sign-off          sign-off       +46.4 ps   0 ps     +8.2 ps    --         0     8,404
022   GDS, whole sign-off          sign-off       +45.5 ps   0 ps     +8.7 ps    --         0     8,411
023   GDS, whole sign-off          sign-off       +41.5 ps   0 ps     +9.0 ps    --         0     8,303
024   GDS, whole sign-off          sign-off       +54.1 ps   0 ps     +8.4 ps    --         0     8,196
025   GDS, whole sign-off          sign-off       +43.8 ps   0 ps     +8.2 ps    --         0     8,476
026   GDS, whole sign-off          sign-off       +45.9 ps   0 ps     +9.1 ps    --         0     8,366
027   GDS, whole sign-off          sign-off       +43.5 ps   0 ps     +9.1 ps    --         0     8,359
028   GDS, whole sign-off          sign-off       +62.4 ps   0 ps     +7.8 ps    --         0     8,284
029   GDS, whole sign-off          sign-off       +36.1 ps   0 ps     +8.3 ps    --         0     8,214
===== ============================ ============== ========== ======== ========== ========== ===== ============

* 001: first clock tree and global route (``001-cts-route-global.rst``).
* 002: port buffers, M6 reserve, first routed layout and GDS (``002-first-gds.rst``).
* 003: hold delay cells, the layout signed off for timing (``003-hold-cells.rst``).
* 004: the choice of ENTRIES from three placements (``004-entries.rst``).
* 005: scan chain order and net names (``005-scan-order.rst``).
* 006: first sign-off of the routed layout without the function group (``006-first-signoff-groups.rst``).
* 007: power grid and bump feed against the IR limit (``007-power-grid.rst``).
* 008: delay cells kept out of slew repair, and the own checks on the routed layout (``008-delay-cells-signoff.rst``).
* 009: a whole sign-off run on the reworked grid, unfinished (``009-whole-signoff-partial.rst``).
* 010: the first whole sign-off run, on the frozen RTL from a clean checkout (``010-first-whole-signoff.rst``).
* 011: clock delay balance and tck matching, whole sign-off from a clean checkout (``011-clock-balance-signoff.rst``).
* 012: an east VSS strap for the M7 band, failed on scan-enable slew and taken out (``012-east-strap-trial.rst``).
* 013: BIST through the TAP, scan shift and four-state check on the routed netlist of run 011
  (``013-production-test-sims.rst``).
* 014: closure by class (test-control trees, east VDD strap, three designs of the clock tree's top, hold cells
  by class, column crossing, constraint stops); its whole run failed on one crossing entry and was stopped
  (``014-closure-by-class.rst``).
* 015: the release 1.0 run from a clean clone (``015-release-signoff.rst``).
* 016: chains ordered by clock leaf after the tree, whole sign-off from a clean clone
  (``016-scan-leaf-order-signoff.rst``).
* 017: six trials against the M6 crossing over the macro columns, judged at global route, none adopted; the
  setup figure is the worst trial, +27.7 ps the best (``017-column-crossing-trials.rst``).
* 018: scan steps charged by where the two clock paths part, the release 1.2 run from a clean clone
  (``018-clock-parting-scan-order-signoff.rst``).
* 019: no hold padding beyond the margin at the ECO stage, the release 1.3 run from a clean clone
  (``019-eco-hold-margin-signoff.rst``).
* 020: margin-only hold repair at every stage, input delay cells, test-control leaves of 32 and a clock balance by
  units, six trials routed and judged with the own checks, and a release candidate stopped in sign-off
  (``020-hold-repair-clock-unit-trials.rst``).
* 021: the trials kept, the release 1.4 run from a clean clone (``021-release-1.4-signoff.rst``).
* 022: the clock tree's buffers trimmed by size after the unit balance, two trials on run 021's placement, and the
  release 1.5 run from a clean clone (``022-clock-tree-trim-signoff.rst``).
* 023: the clock tree without the builder's single-load stages, sized for speed before the unit balance, four
  trials on run 022's placement, and the release 1.6 run from a clean clone (``023-clock-tree-stages-signoff.rst``).
* 024: clock gates at their registers and one level up, macro clock buffers at the macros, six trials on run 023's
  placement, and the release 1.7 run from a clean clone (``024-clock-gates-up-signoff.rst``).
* 025: the ``core_clk`` tree below the branches built by the flow, every clock gate copied to one leaf, whole
  sign-off from a clean clone, not kept for its clock power and setup cost; the wide-trunk trials' routes read
  (``025-own-clock-tree-trial.rst``).
* 026: the TAP's run bit and instruction loaded on the falling edge of ``tck``, the M7 band sized in tracks of the
  outline, the ECO balance's delay table measured where every unit has a cell; whole sign-off from a clean clone,
  with 22.5 ps of ``core_clk`` skew (``026-tap-update-m7-band-signoff.rst``).
* 027: the ECO stage trims the tree once more on its routed clock changes; the release 1.8 run from a clean clone
  (``027-release-1.8-signoff.rst``).
* 028: the tree stage lifts a leaf buffer's clock gates only where the latest group below the net above comes in
  no later, after six designs of that step judged on three placements; the ECO stage's second clock trim sizes toward
  the first trim's target; the release 1.9 run from a clean clone (``028-gate-lift-signoff.rst``).
* 029: every clock gate drives its registers directly, with a copy per group of at most 24 registers within 90 um,
  after five spans judged at the tree stage; the release 2.0 run from a clean clone (``029-gate-copies-signoff.rst``).

Releases
--------

Each release was built and judged by ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of its commit with the
lock beside it.

======= ======== =====
release commit   run
======= ======== =====
1.0     bac8880  015
1.1     e67f23b  016
1.2     1507fd3  018
1.3     00994c3  019
1.4     ac54b69  021
1.5     73d220f  022
1.6     4d33bc3  023
1.7     dd078c2  024
1.8     18bca59  027
1.9     902be71  028
2.0     d3d72c6  029
======= ======== =====
