Runs
====

Each row is one run of the flow that decided something. Slack is setup at the
SS corner with 5% derates and 24 ps of uncertainty, in the layout flow's
timing mode (func and capture together, because the clocks at the flops are
the same in both). Before the clock tree, clocks are ideal and wires are
estimated from placement. From r1 on, setup and hold are sign-off's own
(``signoff run --only slack,electrical,clocks`` on the routed DEF, worst of
every mode and corner), and hold marked "sh." is the shift mode's; the trial
tree's figures are the flow's own, read before the constraints were sourced
again. For the runs of release 1.3, "f" marks the flow's final report, which
extracts as sign-off does, where no sign-off slack run was made, and hold is
the worst at FF. For the ECO level's runs of release 1.4 (c10 to c8, and the
clean run of be5a0d2's total), "f" marks the final step's report of the routed
level; c10c's figures are sign-off's, from ``make signoff-meco`` on the working
tree that became 3451164, and so are m1's of release 1.4.1, on f829d93's clean
build with the working ``flow/meco.tcl`` that became 3201b6b. Overflow is global route's, DRC the router's own markers. Area is standard-cell area with taps, macros
aside. A dash means the stage was not reached. "working" marks a run on a
working copy of the flow before its first commit (5c74d13), whose settings
the record describes.

============================  =======  ==================  =======  =======  =========  ========  =====  =========
Run                           Commit   Stage reached       WNS, ps  TNS, ps  Hold, ps   Overflow  DRC    Cell area
============================  =======  ==================  =======  =======  =========  ========  =====  =========
First synthesis, 64 points    3383804  synthesis           met      0        --         --        --     8,289 um2
First synthesis, 128 points   3383804  synthesis           met      0        --         --        --     9,801 um2
First placement, 128 points   working  detailed placement  +11.0    0        --         --        --     --
First placement, 64 points    working  detailed placement  -4.0     -4.0     --         --        --     --
Barred cells held             working  detailed placement  -10.8    -19.1    --         --        --     --
Slices 2-1, 1-2, 2-1          4bc662d  detailed placement  +12.6    0        -1.1 FF    --        --     9,235 um2
Trial tree from the ports     working  clock tree          -461     -24,700  -371       --        --     --
r1: controllers centred       working  GDS                 +16.8    0        -143 sh.   0         0      9,622 um2
r2: mux select, port buffers  working  GDS                 +15.5    0        -80 sh.    0         0      9,669 um2
r4: scan_clk driver per mux   working  GDS                 +14.8    0        -64 sh.    0         0      --
r7: shift repair at GRT       working  GDS                 +25.3    0        -45 sh.    0         0      9,711 um2
r8: nets named apart          working  GDS                 +25.3    0        +9.4       0         0      9,711 um2
r9: clean build of r8         c6e4ea2  GDS                 +25.3    0        +9.4       0         0      9,711 um2
c4: controller, setup margin  working  GDS                 +40.8    0        +10 sh.    0         0      9,747 um2
Clean checkout, ff215c8       ff215c8  detailed route      --       --       --         0         1,295  --
Release 1.0, clean checkout   cd8eda4  GDS                 +40.8    0        +10 sh.    0         0      9,747 um2
1.1 a: ring and table gated   cd59946  GDS                 +38.5    0        --         0         0      9,796 um2
1.1 c: flow, clk_dsp gates    working  GDS                 +50.0    0        +10.5      0         0      9,781 um2
1.1 e: no gate on clk_dsp     working  GDS                 +37.4    0        +2.1 sh.   0         0      9,577 um2
Release 1.1, clean checkout   36886dc  GDS                 +38.5    0        +3.8 sh.   0         0      9,589 um2
1.2 ECO d: pipelined test     working  global route        -15.8    --       --         0         --     --
1.2 ECO r4: strings of flops  working  GDS                 +35.6    0        +1.4 sh.   0         0      9,689 um2
1.2 ECO r5: port leaves free  1ddd1cb  GDS                 +35.7    0        +1.3 sh.   0         0      --
1.2 clean checkout, r5 flow   3aa1332  GDS                 +35.7    0        +1.3 sh.   0         0      9,690 um2
1.2 ECO r6: no gate leaves    24baf6f  GDS                 +35.7    0        +2.7 sh.   0         0      --
Release 1.2, clean checkout   24baf6f  GDS                 +35.7    0        +2.7 sh.   0         0      9,690 um2
1.2, second clean checkout    9c72d7e  GDS                 +35.7    0        +2.7 sh.   0         0      9,690 um2
1.3 t1: 1.2's flow at 714 ps  working  GDS                 +47.5    0        +7.1 sh.   2         0      10,058 um2
1.3 t4: no threshold swaps    working  GDS                 +41.0 f  0        +15.3 f    4         0      --
1.3 t7: x3, x4 barred, tree   working  GDS                 +34.7 f  0        +14.0 f    1         0      --
1.3 e7: t7 and its ECO        working  GDS                 +34.8    0        +17.5 sh.  1         0      10,120 um2
1.3 t12: margins 10, 12 ps    working  GDS                 +23.3 f  0        +11.0 f    8         0      --
Release 1.3, clean checkout   c44d01e  GDS                 +23.3    0        +13.8 sh.  8         0      10,069 um2
1.3.1 t1: hold margins        working  GDS                 +24.5 f  0        +9.5 f     6         0      --
1.3.1 t3: fitted estimate     working  GDS                 +21.4 f  0        +9.6 f     0         0      --
1.3.1 t4: clk_dsp gates       working  GDS                 +19.7 f  0        +9.5 f     0         0      --
1.3.1 v8: skew 50, margin 2   working  GDS                 +10.9 f  0        +9.9 f     0         0      --
1.3.1, clean checkout         1ccbfae  GDS                 +11.4    0        +9.9       0         0      9,905 um2
1.4 b1: spares, first grid    working  GDS                 +11.8    0        +9.3       0         0      --
1.4 b2: 22-cell modules       working  GDS                 +11.5    0        +10.8      0         0      --
1.4 b4: port bands, scan_en   00a7b8b  GDS                 +11.1    0        +9.8       0         0      10,044 um2
1.4 m8: ECO level on b4       working  GDS                 -58.0    -1,106   +9.8       0         0      --
1.4, clean checkout           be5a0d2  GDS                 +11.1    0        +9.8       0         0      10,044 um2
1.4 ECO, clean checkout       be5a0d2  GDS                 -34.2    -77.6 f  +9.8       0         0      --
1.4 c10: carry into bit 10    working  GDS                 -59.9 f  -161 f   +9.8 f     0         0      --
1.4 c10b: carry buffered      working  GDS                 -7.6 f   -7.7 f   +9.8 f     0         0      --
1.4 c8: carry into bit 8      working  GDS                 -29.0 f  -58.6 f  +9.8 f     0         0      --
1.4 c10c: AOI22 and OAI22     working  GDS                 +8.5     0        +9.8       0         0      --
1.4, clean checkout           3451164  GDS                 +11.1    0        +9.8       0         0      10,044 um2
1.4 ECO, clean checkout       3451164  GDS                 +8.5     0        +9.8       0         0      10,044 um2
1.4.1, clean checkout         f829d93  GDS                 +12.4    0        +9.5       0         0      10,169 um2
1.4.1 ECO, clean checkout     f829d93  GDS                 -18.2    -56.4    +9.5       0         0      --
1.4.1 m1: gated select        working  GDS                 +12.4    0        +9.5       0         0      --
1.4.1, clean checkout         3201b6b  GDS                 +12.4    0        +9.5       0         0      10,169 um2
1.4.1 ECO, clean checkout     3201b6b  GDS                 +12.4    0        +9.5       0         0      10,169 um2
============================  =======  ==================  =======  =======  =========  ========  =====  =========

Records
-------

* First synthesis at 64, 128 and 256 points, and the choice of 64:
  `2026-12-22_first_synthesis.rst`_
* First floorplan and placement: `2026-12-22_first_placement.rst`_
* Barred cells at the floorplan: `2026-12-22_barred_cells.rst`_
* Mutants of the first passing testbench: `2026-12-22_mutants.rst`_
* Power grid, drop estimate on the placed design: `2026-12-22_power_placed_estimate.rst`_
* Power grid, M9 pitch: `2026-12-22_power_m9_pitch.rst`_
* First clock-tree trial: `2026-12-22_cts_trial.rst`_
* Macro clock pins on the register trees: `2026-12-22_macro_clocks.rst`_
* Shift mode after the tree: `2026-12-22_shift_mode.rst`_
* Row fill: `2026-12-22_row_fill.rst`_
* Nets named like their buffers: `2026-12-22_net_names.rst`_
* Routed layout and its slack sign-off: `2026-12-22_route_r9.rst`_
* Instance count against the plan, three attempts: `2026-12-22_instance_count.rst`_
* Worst paths, buffer classes and the clk_adc controller: `2026-12-22_worst_paths.rst`_
* Timing models against the block's own timing: `2026-12-22_timing_models.rst`_
* Release 1.2, the peak-share ECO and its clean-checkout sign-off: `2026-12-23_eco_1_2.rst`_
* Formal proofs of the 1.1 top and of 1.2 at r = 0: `2026-12-23_formal_top_and_eco.rst`_
* Release 1.0 from a clean checkout: `2026-12-22_release.rst`_
* Release 1.1, power and area recovery: `2026-12-23_release_1_1.rst`_
* Equivalence of release 1.1 with 1.0: `2026-12-23_equivalence_1_1.rst`_
* The flow's timing against sign-off's, traced to the parasitics: `2026-12-23_flow_parasitics.rst`_
* The flow's extraction corrected, and the global-route estimate: `2026-12-23_extraction.rst`_
* Release 1.3, the 1.4 GHz grade: `2026-12-23_release_1_3.rst`_
* Release 1.3.1, power recovery: `2026-12-24_release_1_3_1.rst`_
* Release 1.4, spare cells and the metal-only ECO: `2026-12-24_release_1_4.rst`_
* Release 1.4.1, the east-port fixes laid out again: `2026-12-25_release_1_4_1.rst`_

.. _2026-12-22_first_synthesis.rst: 2026-12-22_first_synthesis.rst
.. _2026-12-22_first_placement.rst: 2026-12-22_first_placement.rst
.. _2026-12-22_barred_cells.rst: 2026-12-22_barred_cells.rst
.. _2026-12-22_mutants.rst: 2026-12-22_mutants.rst
.. _2026-12-22_power_placed_estimate.rst: 2026-12-22_power_placed_estimate.rst
.. _2026-12-22_power_m9_pitch.rst: 2026-12-22_power_m9_pitch.rst
.. _2026-12-22_cts_trial.rst: 2026-12-22_cts_trial.rst
.. _2026-12-22_macro_clocks.rst: 2026-12-22_macro_clocks.rst
.. _2026-12-22_shift_mode.rst: 2026-12-22_shift_mode.rst
.. _2026-12-22_row_fill.rst: 2026-12-22_row_fill.rst
.. _2026-12-22_net_names.rst: 2026-12-22_net_names.rst
.. _2026-12-22_route_r9.rst: 2026-12-22_route_r9.rst
.. _2026-12-22_instance_count.rst: 2026-12-22_instance_count.rst
.. _2026-12-22_worst_paths.rst: 2026-12-22_worst_paths.rst
.. _2026-12-22_timing_models.rst: 2026-12-22_timing_models.rst
.. _2026-12-23_eco_1_2.rst: 2026-12-23_eco_1_2.rst
.. _2026-12-23_formal_top_and_eco.rst: 2026-12-23_formal_top_and_eco.rst
.. _2026-12-22_release.rst: 2026-12-22_release.rst
.. _2026-12-23_release_1_1.rst: 2026-12-23_release_1_1.rst
.. _2026-12-23_equivalence_1_1.rst: 2026-12-23_equivalence_1_1.rst
.. _2026-12-23_flow_parasitics.rst: 2026-12-23_flow_parasitics.rst
.. _2026-12-23_extraction.rst: 2026-12-23_extraction.rst
.. _2026-12-23_release_1_3.rst: 2026-12-23_release_1_3.rst
.. _2026-12-24_release_1_3_1.rst: 2026-12-24_release_1_3_1.rst
.. _2026-12-24_release_1_4.rst: 2026-12-24_release_1_4.rst
.. _2026-12-25_release_1_4_1.rst: 2026-12-25_release_1_4_1.rst

The pictures ``placement.png`` (release 1.4.1's placed base) and ``layout.png``
(release 1.4.1's routed base after the ECO stage), and ``layout_meco.png`` (the
ECO level's routed layout, with its used spare cells ringed by
``scripts/mark_picture.py``), all from the clean checkout of 3201b6b, are drawn by OpenROAD from the
DEF at 0.2 um a pixel and reduced to 16 colours by ``make runs-pictures``.
