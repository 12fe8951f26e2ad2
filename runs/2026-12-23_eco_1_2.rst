Release 1.2: the peak-share ECO
===============================

Release 1.2 adds the peak-share test (Vologda-CFO interface, section
Peak-share test) to release 1.1 by a functional ECO on 1.1's routed database
(commit 36886dc), whose outline, pins, placement and clock tree stay as they
are. The RTL, model and bench changes are patches in ``eco/``, and ``make
eco`` (``flow/eco.mk``, ``flow/eco.tcl``, ``scripts/eco_cones.py``) runs the
stage. The same stage closes the hold margin at FF that release 1.1 missed.

The patch
---------

======================================  ===========================================
Item                                    Size
======================================  ===========================================
RTL patch (``eco/rtl.patch``)           5 files, 164 lines added, 12 removed
Model patch (``eco/model.patch``)       cfo.py, gen_cases.py, share.py, tests
Bench patch (``eco/bench.patch``)       tb/peak_share_tb.sv, tests/peak_share/gen.py
Registers of 1.1 with a new cone        8: ``res_status[1:0]``, ``cfg_rdata[3:0]``,
                                        ``u_adc_ctrl.dirty_reg``,
                                        ``u_adc_status.snapshot_reg[18]``
New registers                           108, all scan flip-flops
Gates copied from the patched netlist   593 (67.8 um2 in the patched netlist)
Start gates removed                     25, the replaced cones' dead logic
======================================  ===========================================

The patched RTL synthesizes to 58,128 cells against 57,503 for 1.1, with the
release's script and constraints. ``scripts/eco_cones.py`` reads both
netlists and the kit's Liberty. Random values on the leaves (1,024 patterns)
found a changed function at no endpoint but the eight that
``eco/changed_registers.txt`` names. Five of those eight (``cfg_rdata[3:0]``
and ``dirty_reg``) changed under no random pattern, because their new cases
need a write or read of word 13, so the list is the plan's and sign-off's
equivalence check on the result is the proof.

Attempts
--------

The first ECO layouts were judged at global route from the stage's own report,
and the later ones by sign-off's slack, electrical, frozen and structure
groups on the routed DEF.

a. The first form of the test summed S in one three-operand addition of 38 bits
   and formed r S in one step. At global route the sum into ``frame_power``
   missed by 347 ps at SS. The path ran from ``first_line[2]``, a start register
   whose output now drove 13 more pins (170 ps of slew), through an inverter
   on 39 loads and a chain of full adders whose ``SN`` outputs took 150 to 230
   ps each. The held start cells could not be sized, and the repair took its
   own steps back.
b. A serial product (Horner's rule, then two bits a step) left the sum as it
   was, and the serial step's own path then missed by 143 ps (the bit mask
   from the step count and three full adders in a loop).
c. The sum in carry-save form, two full-adder levels a cycle, met timing but
   took 38 more registers, and the patch came to 120 um2. The sum fits 29 bits
   at every N (interface, Arithmetic, step 5), which brought the patch to
   about 97 um2.
d. The serial test in three pipeline stages left -15.8 ps at global route.
   Sign-off on the routed layout then read +38.5 ps of setup at SS, so the
   flow's estimate was about 45 ps pessimistic on these paths, but hold at FF
   read +4.6 ps on the new scan links, where each new register had been
   stitched behind its nearest scan flop.
e. SLVT for every copied gate and a buffer in front of the new loads of each
   start register (95 buffers) were started for the flow's estimate of
   +5.5 ps, and stopped once sign-off showed setup met without them, because
   both cost area and the buffers instances.
f. A hold cell on each new link below 28 ps took 100 cells and put the area
   over 9,700 um2. The new registers of each domain, strung in the order of a
   short walk and inserted at one link, needed one cell at 20 ps.
g. Sign-off's structure check found 120 nets with two drivers: the copy took
   each full adder once for each output (``scripts/eco_cones.py`` now copies a
   gate once). Its parasitics check found 228 nets without parasitics at the
   new registers, which the stage had named with unescaped brackets.
h. The next layout missed hold at SS in shift by 1.4 ps (``cfg_wdata[2]`` into
   ``ctrl_derotate_enable``) and read +6.7 ps at FF in shift at
   ``adc_data[50]``. New registers had joined the clock leaves of port
   registers (8 on the register file's clk_cfg leaf, 9 on the ingress leaf of
   ``word_data[59:48]``), whose later clock took the ports' hold. The stage now
   hangs at most four new registers on a leaf and none on a leaf that clocks a
   register loaded from an input port.
i. A whole clean-checkout sign-off of 3aa1332 (the flow of r5) passed for both
   configurations, and its ``make measure`` read clk_adc's register skew at
   63.1 ps against 36.7 ps in 1.1. The new ``fast_value[22]`` and ``[23]``
   hung on ``clknet_leaf_2_u_adc_clock_root``, whose only sink was the burst
   table's clock gate: the stage counted the gate as a sink, and the tree
   drives that leaf early to make up for the gate, so the two registers
   arrived 32 ps before any other. The stage now counts only flip-flops (r6,
   commit 24baf6f): they joined ``clknet_leaf_39``, a leaf of the copy's own
   registers, the skew went back to 36.7 ps at FF and 31.3 ps at SS, and
   sign-off's slack group read hold at SS in shift +2.7 ps where r5 read
   +1.3 ps, with setup and hold at FF unchanged and one more repair cell.

Release 1.1's insertion delay
-----------------------------

Release 1.1's pending row gave 323.5 ps at SS for the write clock of delay-line
slice 1 bank 0. ``make signoff`` measures the trees on the layout after the
clock tree (``4_cts.def``). ``make measure`` on 1.1's routed layout
(``6_final.def``), with the same estimate of the wires, gives 290.8 ps at the
same pin, and the registers 259.2 to 290.5 ps. A first version of the stage
moved that macro's clock buffer to a nearer pin of its tree net; it changed
the pin by 0.5 ps and was taken out, so the ECO leaves the tree as it is and
the ECO's checks measure the routed layout.

Hold at SS in shift
-------------------

Sign-off's slack group on r5 reads +1.3 ps of hold at SS in shift from
``cfg_wdata[2]`` into ``u_regfile.ctrl_derotate_enable``, the same path that
read +6.5 ps on release 1.1 (whose worst SS shift hold, +3.8 ps, was
``cfg_wdata[30]`` into ``scratch[30]``). The path was timed again with
OpenSTA on both routed layouts, with sign-off's parasitics and its written
constraints of shift mode at SS, and the 5.2 ps split as follows:

====================================================  ==========  ==========  =========
Part of the path                                      1.1         r5          On slack
====================================================  ==========  ==========  =========
Budget reference pin (launch of the input delay)      232.5 ps    233.1 ps    +0.6 ps
Port buffer ``input1265``, loads and delay            3, 42.1 ps  4, 40.5 ps  -1.6 ps
``u_regfile._532_`` (AO221x1)                         44.8 ps     45.2 ps     +0.4 ps
Capture clock at the register (leaf 5 of clk_cfg)     301.7 ps    304.7 ps    -3.0 ps
Library hold time (clock slew 22.2 to 27.3 ps)        5.3 ps      6.9 ps      -1.6 ps
Slack                                                 +6.5 ps     +1.3 ps     -5.2 ps
====================================================  ==========  ==========  =========

The four new ``PEAK_SHARE`` registers hang on ``clknet_leaf_5`` of the clk_cfg
tree, which clocks ``ctrl_derotate_enable``: it went from 17 sinks and 9.7 fF
to 21 sinks and 12.8 fF, which delays and slows its clock. The stage's leaf
rule keeps new registers off leaves that clock a register whose data comes
from an input port through buffers alone (the west ingress registers), but
the register file's registers take their data through a write multiplexer,
so the rule does not see them. The port net of ``cfg_wdata[2]`` gained
``peak_share[2]`` as a load and was routed again shorter, which took another
1.6 ps. The target is 0 ps and is met; no hold cell was added for it.

On r6, the layout of the release, the same path reads +2.7 ps. Its capture
clock is as on r5 (303.7 ps at the leaf buffer, 21 sinks), and the 1.4 ps
come from the budget's reference register, another one at 234.0 ps (+0.9 ps),
and from the port buffer and the gate, 0.5 ps slower on the net as routed
again.

Results
-------

The layouts r1 to r6 were built in the working tree; r5 is ``make eco`` of
commit 1ddd1cb's flow and r6 of 24baf6f's. r4 got a whole sign-off run, which
passed 28 groups and failed frozen (two exception patterns that matched
nothing, since corrected) and record (written only by a ``--record`` run).
Sign-off's slack, electrical, frozen, parasitics, structure and equivalence
groups passed on r5 and r6.

Two clean-checkout runs of ``make signoff SIGNOFF_FLAGS=--record`` followed,
each into an empty build folder on 15 cores. The first, of 3aa1332 (the flow of
r5), passed both configurations, the own checks and the release run, and
showed the skew of attempt i. The second, of 24baf6f (15:17 to 16:47), is the
release run: it rebuilt
release 1.1 to GDS and gave SIGNOFF PASS for ``vologda_cfo`` (28 passed), ran
the own checks and the formal proofs of 1.1, ran the ECO, whose layout came
out the same as r6 (the same slacks, cell counts and nets), gave SIGNOFF PASS
for ``vologda_cfo-eco`` (29 passed, frozen and goals among them,
``signoff/pending`` empty), ran the own checks on the ECO's routed netlist and
built and checked the hand-off views from the ECO's database. Both
configurations wrote their figures to runs/signoff.csv. ``signoff run
signoff/vologda_cfo_eco.toml --release`` then ran on the same results with its
own output folder (runs/excerpts/release_run_1_2.txt). The other excerpts are
runs/excerpts/signoff_release_1_2.txt and own_checks_release_1_2.txt.

=====================================  ===============  ===============  ===============
Figure                                 1.1, clean run   ECO, 24baf6f     ECO, 3aa1332
=====================================  ===============  ===============  ===============
Setup at SS                            +38.5 ps         +35.7 ps         +35.7 ps
Hold at FF, shift                      +7.6 ps          +9.1 ps          +9.1 ps
Hold at FF, func                       +9.7 ps          +11.3 ps         +11.2 ps
Hold at SS, shift                      +3.8 ps          +2.7 ps          +1.3 ps
Cells added, removed, moved, resized   --               837, 25, 0, 0    836, 25, 0, 0
Nets rerouted                          --               1,285            1,281
Standard-cell area                     9,589.1 um2      9,689.8 um2      9,689.8 um2
Power, workload                        52.30 mW         52.46 mW         52.46 mW
Static IR drop, worse rail             1.15%            1.15%            1.15%
Instances (``make measure``)           61,680           62,492           62,491
Insertion delay at SS, adc / dsp       290.8 / 233.4    290.8 / 233.4    290.8 / 233.4
Register skew, adc / dsp               36.7 / 31.2 ps   36.7 / 31.2 ps   63.1 / 31.2 ps
Mutants, all / control                 30/30, 16/20     30/30, 17/20     30/30, 17/20
Coverage, lines / branches             99.2 / 98.6%     99.4 / 98.8%     99.4 / 98.8%
=====================================  ===============  ===============  ===============

1.1's insertion delay at SS is read here on its routed layout; ``make signoff``
reads 1.1's on the layout after the clock tree (323.5 ps), as the section
above says. The 837 added cells are the 108 new scan flip-flops, 588 gates
copied from the patched netlist, 25 hold cells (five on west inputs, 20 on the
new scan links) and 116 cells of the stage's repair. The repair rebuilt three
copied cones and so replaced 5 of the 593 copied gates with 3 gates of its
own; the other 113 are buffers and inverters, and ``make buffer-classes`` on
the ECO netlist gives their paths. The 25 removed cells are the replaced
cones' dead gates. ``cells_moved`` and ``cells_resized`` are 0, because every
start cell stayed locked and ``dont_touch``.

On the ECO's routed netlist the scan shift passed through all 40 chains (the
longest 382 flops), and the four-state and pulse checks passed. ``make
worst-paths`` agreed with sign-off within 1 ps in every mode and corner.
``make eco-proof`` proved the four patched units and the top equal to 1.1 at
r = 0 and failed on its bad input. The timing models of the hand-off read each
port group within +5/-10 ps of the block at SS, TT and FF (the largest
difference -4.9 ps on ``dsp_*`` setup at SS), and the hand-off SDCs clock all
11,423 register clock pins in each mode.

Sign-off's mutants on the patched RTL: 30 of 30 and 17 of 20, with 15 and 103
replaced by its own proof. The survivors 95, 106 and 110 are the ones of 1.1's
draw, in files that the patch leaves as they are: ``make refine-mutants``
(in the run) proves 95 and 106 changeless, and ``make ring-mutants`` (run by
hand on the first clean checkout) saw the datapath unit bench catch 110. The
new lines are all covered; the uncovered points are those of 1.1.
