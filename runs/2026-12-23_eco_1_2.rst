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

Results
-------

The last layout, r5, is ``make eco`` of commit 1ddd1cb's flow. Sign-off's
slack, electrical, frozen, parasitics, structure and equivalence groups passed
on it. The whole sign-off run, r4, was on the layout before it, whose only
difference is that four new registers could join a leaf of port registers; it
passed 28 groups and failed frozen (two exception patterns that matched
nothing, since corrected) and record (written only by a ``--record`` run).

=====================================  =============  =============  =============
Figure                                 1.1            r4             r5
=====================================  =============  =============  =============
Setup at SS                            +38.5 ps       +35.6 ps       +35.7 ps
Hold at FF, shift                      +7.6 ps        +8.2 ps        +9.1 ps
Hold at FF, func                       +9.7 ps        +10.3 ps       +11.2 ps
Hold at SS, shift                      +3.8 ps        +1.4 ps        +1.3 ps
Cells added, removed, moved, resized   --             825, 25, 0, 0  836, 25, 0, 0
Nets rerouted                          --             1,259          1,281
Standard-cell area                     9,589.1 um2    9,689.1 um2    not run
Power, workload                        52.30 mW       52.45 mW       not run
Mutants                                30/30, 16/20   30/30, 17/20   not run
=====================================  =============  =============  =============

On r5 ``make measure`` reads 62,491 instances, insertion 290.8 ps (clk_adc) and
233.4 ps (clk_dsp) at SS, and skew 63.1 and 31.2 ps. On r4 the scan shift,
four-state and pulse checks passed on the routed netlist. A clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` of fec45ec gave SIGNOFF PASS for
vologda_cfo (28 passed, with ``signoff/pending`` empty) and passed the scan,
four-state and pulse checks on 1.1's netlist, and was stopped in 1.1's
measurements before the ECO, so the ECO configuration has no recorded run, and worst paths, power breakdown, buffer classes and the hand-off
views have not run on an ECO layout.
