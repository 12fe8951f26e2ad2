Release 1.3: the 1.4 GHz grade
==============================

Release 1.3 implements release 1.2's function anew with both fast clocks at
714 ps, at release 1.2's outline, pins and pin order. The RTL is release 1.2's:
the ECO's patches were folded into the sources (commit f9a09da, each of the 99
patched files equal to the patched copy of 24baf6f by cmp), and no path report
called for an RTL change. This record gives the deficit that the plan answered,
the runs that set the flow's settings, and the figures of the signed-off
layout against release 1.2's.

Deficit on release 1.2's layout
-------------------------------

Release 1.2's routed ECO layout (commit 24baf6f, rebuilt here by ``make
eco-final``) was timed at 714 ps in sessions like those of ``make
worst-paths``: its routed DEF, the kit's SS Liberty and the macros' views,
sign-off's SPEF from ``signoff run signoff/vologda_cfo_eco.toml --only
parasitics`` (PASS, 453 s), and a copy of the new constraints. The same
sessions at 800 ps with release 1.2's constraints gave sign-off's own figures
within 0.01 ps on every endpoint (func SS +35.72 ps over 23,965 endpoints).

At 714 ps 572 endpoints miss setup, by up to 50.3 ps (TNS -11,358 ps), and
811 lie below +15 ps. Every fast-clock path loses exactly the 86 ps between
the periods, and no hold slack moves.

=======================================  ==========  =====  =========  ==========
Class (func and capture, SS)             Worst, 714  < 0    < +15 ps   Worst, 800
=======================================  ==========  =====  =========  ==========
FFT butterfly and rotator                -50.3 ps    209    289        +35.7 ps
Peak search with the share test          -47.5 ps    100    142        +38.5 ps
Refinement multiply                      -46.5 ps    30     43         +39.5 ps
Derotator multiply (clk_dsp)             -44.5 ps    160    221        +41.5 ps
Fourth power and head buffer             -44.4 ps    61     90         +41.6 ps
Phasor fanout (clk_dsp)                  -38.5 ps    8      18         +47.5 ps
Estimator control, burst table, ingress  -20.8 ps    4      4          +65.2 ps
Delay-line read side (clk_dsp)           +0.4 ps     0      4          +86.4 ps
Macro reads and writes                   +147.7 ps   0      0          +233.7 ps
Crossings' bounds                        +127.1 ps   0      0          +213.1 ps
West inputs (adc_*)                      +80.8 ps    0      0          +166.8 ps
East outputs (dsp_*)                     +74.2 ps    0      0          +160.2 ps
Register port (cfg_*)                    +4,739 ps   0      0          +4,739 ps
Scan links (shift, scan_clk)             +4,802 ps   0      0          +4,802 ps
=======================================  ==========  =====  =========  ==========

The share test alone keeps +52.6 ps; its class fails in the squaring
multiplies. In the phasor class the broadcast keeps +343 ps, and the misses
are the lane value into the derotator's multiply and the 20-bit phase
accumulator (-34.3 ps). Hold at 714 ps: +11.3 ps at FF in func, +9.2 ps in
shift, +2.7 ps at SS in shift (``cfg_wdata[2]``), as at 800 ps.

Trial of the unchanged RTL
--------------------------

Run t1 synthesized release 1.2's RTL at 714 ps and took it to GDS with release
1.2's flow. The flow's setup at SS was -19.7 ps at placement (the east output
``dsp_start`` before its port buffer was sized, and -11.2 ps on the FFT's
first rotator), +25.6 ps after the clock tree and +37.8 ps at global route. A
whole sign-off run on the routed layout passed every check but the slew of one
scan link and the record (no row yet):

::

  FAIL  electrical   16 of 19 items passed, 274 s
        fail slew/func/SS: 1 pins over; worst u_derotator.g_lane[3].u_lane.x_out[2]$_DFF_P_/SI 0.3223 ns (at most 0.32)
  PASS  slack        63 of 63 items passed, 281 s
  figures: ... synth_cells=60444 ... cell_area_um2=10058 ... power_mw=60.81 period_ns=0.714 setup_slack_ns=0.047511 hold_slack_ns=0.007078

So the misses of the deficit table close with synthesis at 714 ps and the
flow's repair, and no class called for a pipeline stage, a shorter adder, a
region or a floorplan change. The trial did miss the grade's power budget of
59.0 mW by 1.8 mW, and hold at FF (+7.1 ps at ``scan_in[14]`` in shift)
missed the +8 ps aim. Sign-off's power check run on release 1.2's own layout
with this grade's limits read 58.52 mW, so the trial's excess came from the
implementation, not from the function.

Power
-----

Every run below starts from the same synthesized netlist (60,444 cells) and
was run to GDS; power is sign-off's ``--only power`` on the routed layout,
under the workload, at TT. Setup and hold at FF are the flow's final report,
which from t4 on extracts as sign-off does (runs t1 to t3 read the layout
tool's own extraction, about 6 ps pessimistic). SLVT is the share of
standard cells, and the clock column counts the trees' buffers.

=====  ==========================================  ========  =======  ========  =====  =====  ======  ======
Run    Settings beyond the one before              Power     Setup    Hold FF   SLVT   Clock  x2      x3, x4
=====  ==========================================  ========  =======  ========  =====  =====  ======  ======
t1     release 1.2's flow                          60.81 mW  +43.7    +12.9     20.1%  427    640     776
t2     t1, power recovery after global route       60.75 mW  +46.7    +14.0     18.1%  427    640     776
t3     t2, recovery without threshold swaps        60.81 mW  +46.5    +12.1     20.2%  427    640     776
t4     t1, repair without threshold swaps          60.48 mW  +41.0    +15.3     7.7%   461    663     762
t5     t4, power priced, slack spent, Vt kept      60.88 mW  +34.8    +13.3     10.3%  601    1,326   726
t6     t5, x3 and x4 scan flops barred             60.19 mW  +33.4    +14.2     10.1%  510    1,798   0
t7     t6 without power pricing, 45 ps tree slew   59.18 mW  +34.7    +14.0     11.9%  387    1,343   1
t8     t7, x2 scan flops barred as well            60.77 mW  +27.3    +14.0     11.3%  490    49      4
t9     t8, 10 ps setup margin                      60.69 mW  +20.9    +12.0     11.4%  490    52      4
t10    t7, 10 ps setup margin                      59.15 mW  +25.5    +14.7     11.6%  387    1,248   4
t11    t10, 12 ps hold margin, 50 ps tree slew     59.20 mW  +23.6    +11.1     11.5%  448    1,448   0
t12    t10, 12 ps hold margin                      59.13 mW  +23.3    +11.0     11.6%  387    1,276   3
=====  ==========================================  ========  =======  ========  =====  =====  ======  ======

Sign-off's power tables by cell showed where the excess sat. In t1 the repair
after the tree and on the global routes swapped the threshold of 25,000
cells, because a swap costs no area (SLVT rose from 13% of the synthesized
cells to 20%, and an SLVT cell has about 8% more input capacitance than its
RVT twin). It upsized 1,400 scan flip-flops to x2 to x4, which take 1.5 to 3
uW each under the workload against 1.1 uW for x1, and the tree builder met its
own slew aim of 37.5 ps with 300 and 100 leaf buffers in clk_adc and clk_dsp,
where release 1.2's tree ended at 43 to 45 ps with 230 and 60.

Power recovery after global route (t2, t3) gained nothing: in a session of
its own it saved 13% of the combinational power, but only by taking cells down
to sizes that the flow bars, and inside the flow it resized nothing. Repair
without threshold swaps (t4) saved 0.3 mW. The layout tool's pricing of power
(t5) grew the trees to 601 buffers and was dropped. Barring x3 and x4 scan
flip-flops (t6) took 0.6 mW off the registers, and the 45 ps slew aim (t7)
took the trees back to 387 buffers, 0.2 mW under release 1.2's tree at this
rate. Barring x2 as well (t8, t9) took 0.35 mW more off the registers but left
the tree builder less room beside them, and its trees grew by 100 buffers;
three runs agree on that. A setup margin of 10 ps in place of 20 (t10, with
the final extraction now matching sign-off's) and a hold margin of 12 ps in
place of 16 (t12) gave 59.13 mW. The flow keeps t12's settings.

=====================  ============  ===========  ===========
Class (sign-off)       Release 1.2   t1           t12
                       at 714 ps
=====================  ============  ===========  ===========
Registers              14.15 mW      14.64 mW     14.21 mW
Logic                  8.58 mW       9.72 mW      9.28 mW
Clock trees            5.39 mW       5.85 mW      5.19 mW
Repair buffers         1.97 mW       2.21 mW      1.96 mW
Hold buffers           0.27 mW       0.33 mW      0.41 mW
Port buffers           0.49 mW       0.38 mW      0.37 mW
Clock gates            0.07 mW       0.07 mW      0.09 mW
Macros                 27.61 mW      27.61 mW     27.63 mW
Total                  58.52 mW      60.81 mW     59.13 mW
=====================  ============  ===========  ===========

The macros are the limits' 27.44 mW of estimates and their Liberty rows. Of
the 0.61 mW that t12 draws over release 1.2's layout at this rate, 0.70 mW is
logic and 0.14 mW hold cells, and the trees save 0.20 mW. By unit (run t10
against release 1.2's layout) the logic's
excess sits in the derotator (+0.53 mW, 690 more cells for its multiplies at
714 ps) and in the delay line's write side (+0.40 mW), where 74 inverters that
drive the macros' data and address nets switch 7 to 8 uW each against 32 at
about 6 uW in release 1.2. The derotator's multiplies miss by 44.5 ps in the
deficit table, so their cells are what the faster logic costs with the
thresholds that synthesis chose. The delay line's write side keeps over 140
ps of setup, and why synthesis at 714 ps gave its macro nets more heavily
loaded drivers was not found.
The miss of 0.1 mW stands in
signoff/pending after the three attempts above (recovery after global route,
repair without threshold swaps, and repair priced and bounded for power).

The flow's extraction and the global-route estimate
---------------------------------------------------

The flow's final report read 6 to 7 ps less setup than sign-off on release
1.1 and 1.2 because the layout tool's own extractor gives 11% more net
capacitance than sign-off's from the same rules. The final report now
extracts with OpenROAD, as sign-off does, and agrees with sign-off within
0.5 ps; the global-route estimate reads sign-off's 100 worst endpoints 9.0 ps
low on average (4.5 to 15.4 ps). Both are in runs/2026-12-23_extraction.rst.
On release 1.3's trial the flow's final report (new extraction) and sign-off
both read the worst setup path in the fourth power.

Clock figures on the routed layout
----------------------------------

``make measure`` now reads insertion delay and skew on the routed layout with
sign-off's SPEF at SS and at FF (commit a408e29). On
release 1.2's ECO layout, rebuilt from 24baf6f, it gave these figures beside
the placement estimate that releases 1.1 and 1.2 quoted:

===========================  =============  =============  ===============
Release 1.2's ECO layout     Sign-off SPEF  Sign-off SPEF  Placement
                             at SS          at FF          estimate, SS
===========================  =============  =============  ===============
Insertion, clk_adc           268.1 ps       175.0 ps       290.8 ps
Insertion, clk_dsp           206.5 ps       140.8 ps       233.4 ps
Register skew, clk_adc       21.2 ps        24.2 ps        31.3 ps
Register skew, clk_dsp       18.8 ps        19.4 ps        30.6 ps
===========================  =============  =============  ===============

Release 1.1's insertion miss, 323.5 ps read on the layout after the clock
tree, is 267.9 ps on its routed layout with sign-off's SPEF. In release 1.2 and
1.3 the latest clk_adc pin is a clock controller's own register at the end of
a chain of small clock buffers.

The ECO stage and its leaf rule
-------------------------------

The ECO stage now starts from the flow's routed database, applies a
functional edit only when ``eco/`` holds patches, and repairs slew, setup
under 10 ps and hold under 12 ps on the final SPEF, legalizing only new and
resized cells and routing only the nets they touch. On release 1.3's layout
it repaired the scan link whose slew sign-off read at 322.3 ps on the trial.
Its rule for hanging new registers on clock leaves now traces each register's
D and SI fan-in through combinational cells to a data input. On release 1.2's
ECO database the old rule kept 28 of 289 leaves and the new one 71, among
them the leaf of ``ctrl_derotate_enable`` and the ``PEAK_SHARE`` registers,
whose hold at SS in shift the old rule had left at +2.7 ps. ``make
eco-leaf-rule`` checks this on every routed database, and
``eco-leaf-rule-bad`` sees it fail with the old rule and with a D cone cut
from its port. In release 1.3 that endpoint has +86.6 ps of hold at SS in
shift (sign-off's table), since no ECO added registers.

Review
------

The plan's review (findings H1 to H7 in the design review) found the power
budget missed, the trial's setup margin resting on the repairs that the plan
bars, the trial's slew miss, hold at FF under the aim, the floorplan check's
utilization target at the kept outline, one wrong port figure and several
stale figures. Each is answered there; the plan's settings were run through
the whole flow (runs t4 to t12) rather than judged on the trial's netlist.

Clean-checkout sign-off of release 1.3
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
c44d01e beside the locked files (2026-12-23 23:56 to 2026-12-24 00:27, 15 cores). The
flow ran from synthesis to GDS with the settings of run t12, the ECO stage
added 510 hold cells and resized 68 cells (986 nets routed again, no slew
miss left), and sign-off's whole run gave:

::

  PASS  electrical   19 of 19 items passed, 190 s
  PASS  slack        63 of 63 items passed, 196 s
  PASS  clocks       27 of 27 items passed, 707 s
  OPEN  goals        4 of 5 items passed, 0 s
          fail power_mw: 59.192 (at most 59) [open: ...]
  figures: ... synth_cells=60444 die_area_um2=24273 core_area_um2=22873 cell_area_um2=10069 ... power_mw=59.192 period_ns=0.714 setup_slack_ns=0.023303 hold_slack_ns=0.013779 ...
  SIGNOFF OPEN vologda_cfo_1g4 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because runs/signoff.csv had no row for
``vologda_cfo_1g4`` yet; the run wrote it. The lock check passed (3 of 3).
Every own check of ``make signoff`` passed (make's status 0): scan shift
through 40 chains, the four-state check, the capture pulses at 714 ps, the
measurements, port slacks, worst paths against sign-off's tables, the power
breakdown, the buffer classes, both refinement-mutant proofs, the proofs of
the RTL at a peak-share ratio of 0 against release 1.1, the leaf rule, and the
hand-off views with their checks, each with its bad input. runs/excerpts/
holds the lines (signoff_release_1_3.txt, own_checks_release_1_3.txt).

=====================================  ===============  ===============
Figure                                 Release 1.2      Release 1.3
=====================================  ===============  ===============
Period of clk_adc and clk_dsp          800 ps           714 ps
Setup at SS, worst                     +35.7 ps         +23.3 ps
Hold at FF, worst (mode)               +9.1 ps (shift)  +13.8 ps (shift)
Hold at SS, worst (mode)               +2.7 ps (shift)  +29.3 ps (shift)
Power under the workload               52.5 mW          59.19 mW
Power at 714 ps, same workload         58.52 mW         59.19 mW
Instances                              62,492           65,748
Synthesized cells                      58,117           60,444
Standard-cell area                     9,689.8 um2      10,068.7 um2
Utilization at global placement        54.98%           56.5%
SLVT share of cells                    6.65%            11.51%
Insertion at SS, clk_adc / clk_dsp     268.1 / 206.5    271.7 / 227.1
Skew at SS, clk_adc / clk_dsp          21.2 / 18.8      27.2 / 14.1
Static IR drop, VDD / VSS              1.15% (worst)    1.02% / 1.39%
Latency, spread                        390, 0           390, 0
=====================================  ===============  ===============

Insertion delay and skew are in ps, read by ``make measure`` with sign-off's
SPEF; release 1.2's were read in this work on its rebuilt layout; its other figures are its own clean-checkout run.
``signoff run signoff/vologda_cfo_1g4.toml --release`` on the same results
cannot pass while the power goal is open. Run on the clean checkout's results
(2026-12-24, 00:29 to 00:57), it passed 28 checks, the record among them (18
of 18 figures within 2% of runs/signoff.csv), and failed the goals on power
alone::

  FAIL  goals        4 of 5 items passed, 0 s
          fail power_mw: 59.192 (at most 59) [open: ...]
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL vologda_cfo_1g4 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

What failed and what was not done
---------------------------------

* Power stays 0.19 mW over its budget after three attempts (above). The
  review's proposal to gate the clk_dsp datapath registers while no burst
  passes changes the RTL, which no path report calls for, and was not tried.
* Global route ended with a few tracks of overflow in every run (2 to 9 on as
  many gcell edges; 8 in the clean run), which detailed routing cleared with
  no marker and which sign-off's routing check passed. The flow was not
  changed for it.
* The ECO stage's hold margin of 12 ps added 510 hold cells where the flow
  already held +11.0 ps at FF by its own timing; a margin of 10 ps would have
  added fewer, and was not run.
* Why synthesis at 714 ps drives the delay line's macro nets with heavier
  inverters than at 800 ps was not found.
* The global-route estimate was compared with sign-off on release 1.1's layout
  only and not refitted.
