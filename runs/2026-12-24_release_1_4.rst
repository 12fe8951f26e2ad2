Release 1.4: spare cells and a metal-only ECO
=============================================

Release 1.4 adds spare modules to the 1.4 GHz grade's base and makes the error
counters saturate on that base's routed database in metal alone. Both levels
are signed off: the clean-checkout ``make signoff SIGNOFF_FLAGS=--record`` of
3451164, in a clone beside the locked files, gave SIGNOFF PASS for
``vologda_cfo_1g4`` (28 checks) and for ``vologda_cfo_1g4-meco`` (30 checks,
frozen and faults among them), with ``signoff/pending`` empty, and the whole
make, with every own check and its bad inputs, exited 0 in 69 minutes
(runs/excerpts/signoff_release_1_4.txt). The base's figures equal run b4's and
those of the earlier clean run of be5a0d2. ``signoff run --release`` on those
results then gave the verdicts in section Release runs.

Spare plan
----------

The stage of flow/spares.tcl placed 61 modules of 22 cells after global
placement, 51 on the 21.6 by 16.2 um lattice and 10 on the half-pitch lattice
over the register file and the burst table. By the registers around them, 39
modules stand in clk_adc ground, 19 in clk_dsp ground and 3 in the register
file's clk_cfg ground. Run b4 (the content of 00a7b8b, the same as the clean
checkout) against release 1.3.1's clean run:

=========================================  ==============  ==============
Figure                                     Release 1.3.1   Release 1.4 b4
=========================================  ==============  ==============
Spare cells, ties included                 0               1,342
Spare cell area                            0               154.8 um2
Spare leakage at TT                        0               0.17 uW
Placed instances (sign-off)                64,156          65,591
Standard-cell area (sign-off)              9,905.4 um2     10,044.1 um2
Utilization at global placement            56.17%          56.8%
Power under the workload                   58.87 mW        58.66 mW
Setup at SS                                +11.4 ps        +11.1 ps
Hold at FF                                 +9.9 ps         +9.8 ps
Clock tree power                           5.36 mW         5.23 mW
=========================================  ==============  ==============

The first two builds placed the modules up to 6.5 um from the east edge. The
east output buffers then drew 0.10 mW more (0.24 against 0.14 mW) on longer
wires to their pins, and power read 59.06 and 59.07 mW (runs b1, b2), over
the budget. A band of 12 um along the west and east edges now holds no module,
and a module steps aside by up to 4 um to fit, which brought b3 and b4 to
58.66 mW. Power by class in b4 (``scripts/power_breakdown.py``)::

  class                    cells       mW  internal mW
  registers                11402   13.883       12.172
  logic                    47905    9.282        4.021
  clock tree                 411    5.225        1.826
  repair buffers            3008    1.967        0.212
  port buffers               493    0.426        0.125
  hold buffers               907    0.183        0.130
  spare cells               1342    0.000        0.000
  power_breakdown: spare cells 1342, leakage 0.167 uW, internal and switching 0.000 uW

Sign-off's structure and equivalence checks passed on the base with its spares
and needed no entry: the spares' open outputs and tied inputs were not
flagged.

Slew on the scan_en tree
------------------------

Run b1 failed sign-off's slew check on six inverter inputs of the scan_en tree
(0.7 to 2.1 ps over 320 ps at SS), and b3 on ten, up to 326 ps, where the
flow's repair read 80 ps. Every mode holds scan_en by case analysis, and the
timer gives a held net no slew of its own, so repair never saw an INVx2 that
drove 14 inverters. The ECO stage now repairs slew with scan_en free in the
flow's mode, which resized four drivers, and b4 passed the slew check.

Placed-design check
-------------------

The placed design read -71.6 ps in release 1.3.1 from one FFT rotator
flip-flop whose QN also drove, through 12 fF of wire, the scan input of a
flip-flop 71 um east. The chains are stitched by location after global
placement, and a domain's band can jump across another's cells; the 230 ps
slew broke no limit, so repair left it, and the restitch after the tree
removed the link. flow/place_repair.tcl buffers every link longer than 20 um
that shares its net with logic (44 links) after detailed placement, moving no
other cell. The placed design read -23.4 ps in func and capture on release
1.3.1's netlist, and -21.3 ps with the spares (``make place-checks``), so the
bound is back at -40 ps. A setup repair at placement reached +6.8 ps but
resized 5,476 cells, and was not taken, because the placed figure is meant to
show a design before its repair.

Layer fit
---------

``make rc-fit`` on the base's routed layout (the ECO stage's 6_final.def, equal
to the clean run's) and the clean-checkout run's sign-off SPEF at SS gave the
same R per layer as release 1.3's fit and C within 7%: M2 0.128 against 0.138
fF/um, M4 0.133 against 0.138, M5 0.169 against 0.161, M6 0.141 against 0.151,
M7 0.179 against 0.170, M3 equal. ``make grt-compare`` then timed the base's
global route on sign-off's 100 worst endpoints at SS in func, once with
``flow/layer_rc.tcl`` and once with a copy whose M2 to M7 lines take the new
fit (runs/excerpts/layer_fit_1_4.txt):

=====================================  ==================  ===============
Estimate less sign-off, 100 endpoints  Kept (release 1.3)  New fit
=====================================  ==================  ===============
Mean                                   -1.7 ps             -0.9 ps
Standard deviation                     2.2 ps              2.2 ps
Range                                  -5.5 to +4.9 ps     -4.9 to +5.3 ps
Endpoints that read worse              81                  73
=====================================  ==================  ===============

The new fit moves the mean 0.8 ps nearer and leaves the spread as it was, and
the kept figures err on the pessimistic side. A change of that size does not
warrant moving every global-route decision of both levels, so
``flow/layer_rc.tcl`` keeps release 1.3's fit, with this comparison as its
record.

Metal-only ECO
--------------

The stage went through these versions on the routed bases. Setup is sign-off's
at SS where a sign-off run was made, else the final step's report of the
routed level:

==================================================  ===============  =================================
Edit                                                Routed setup     Cause
==================================================  ===============  =================================
OR at D, saturate from next[1] via AND4x1           -391 / -198 ps   next[1] is the latest net, AND4x1
                                                                     drove 16 loads
Step 1 without next[1], BUFx2 drivers               -3.6 ps          OR2 at D on each carry chain
Enable of ADC_SPACING and DSP_SLIPS gated           reset broken     equivalence failed on 24 bits:
                                                                     the gated net carried the reset
Gated pins checked with the reset active            no net for       DSP_SLIPS: enable merged with
                                                    DSP_SLIPS        the reset, forced at D instead
next[1] before the reset, earliest reset trunk      -58.4 ps         routing a trunk of the reset
                                                                     tree again slowed other registers
next[1] before the reset, nearest reset leaf        -34.2 ps         OR2 at D of ADC_MISSING bits 15
                                                    (sign-off)       and 14, +17 ps before the edit
ADC_MISSING bits 15 to 10 from the carry into       -59.9 ps         the carry (AND3x1) and its
bit 10, AO22 and AOI22, carry loaded directly                        inverse drove 12 select pins,
                                                                     60 ps each; bit 9 shares them
The same, carry through a spare BUFx2 and INVx2     -7.6 ps          AO22 (two stages, 54 ps) on
                                                                     bits 13, 11 and 15
Bits 15 to 8 from the carry into bit 8              -29.0 ps         early logic of eight bits on
                                                                     distant spares loaded QN to 18 fF
Bits 15 to 10 from the carry into bit 10, AOI22     +8.5 ps          kept
and OAI22 only                                      (sign-off)
==================================================  ===============  =================================

The kept edit: ``ADC_SPACING`` holds through one pin of the net that enables
it, ``DSP_SLIPS`` and bits 9 to 0 of ``ADC_MISSING`` are forced at D by an OR2,
and bits 15 to 10 of ``ADC_MISSING`` select on a buffered copy of the carry
into bit 10 between the held count and its saturating increment (Vologda-CFO
specification, section Saturating counters). The carry net is found by
simulating the routed base's netlist (``scripts/meco_carries.py``), and the
level's equivalence check proves the edit. Its worst path is now
``ADC_MISSING`` bit 13 at +8.5 ps; the base's worst, +11.1 ps in the FFT,
is unchanged.

Timing before and after, from sign-off's runs in the clean make:

=========================  =================  ==================
Figure                     Base               ECO level
=========================  =================  ==================
Setup at SS, func/capture  +11.1 ps           +8.5 ps
Hold at SS, every mode     +21.5 ps (shift)   +21.3 ps (shift)
Hold at FF, every mode     +9.8 ps            +9.8 ps
Skew, registers            36.3 ps            36.3 ps
Insertion delay            284.7 ps           284.7 ps
Power under the workload   58.662 mW          58.664 mW
Wire length                344,422 um         346,149 um
=========================  =================  ==================

Sign-off's frozen check on the ECO level, from the base's routed DEF as its
start: 0 cells added, 0 removed, 0 resized, 0 moved, and 196 nets rerouted.
The level used 98 of the 1,342 spare cells, in 11 of the 61 modules, and left
1,244 (``make spare-usage``): 70 from the half-pitch modules over the register
file and burst table and 28 from the lattice's; by the registers around them,
64 in clk_adc ground, 21 in clk_cfg ground and 13 in clk_dsp ground, all
within 35 um of the register file's corner. The modules that gave most were
spare_003 (17 cells), spare_013 (16), spare_012 (13) and spare_002 (11), next
to the burst table's counters. Power under the workload rose by 0.002 mW;
the power table by class gives the spare cells 0.165 uW of leakage and 0.015 uW
of internal and switching power in the ECO level, the rest of the rise being
the switching of the rerouted nets. The saturation case passed on the level's
routed netlist and failed on the base's, as it must. ``runs/layout_meco.png``
rings the used spares on the level's layout.

Release runs
------------

``signoff run signoff/vologda_cfo_1g4.toml --release`` and the same for
``signoff/vologda_cfo_1g4_meco.toml``, each with ``-j 7`` and its own
``--out``, on the clean checkout's results after its recorded run:

==========================  ============  =====================================
Level                       Verdict       Checks
==========================  ============  =====================================
``vologda_cfo_1g4``         SIGNOFF PASS  29 passed: goals 5 of 5, record 18 of
                                          18, lock 3 of 3
``vologda_cfo_1g4-meco``    SIGNOFF PASS  31 passed: goals 5 of 5, record 18 of
                                          18, faults 1 of 1, frozen 4 of 4
==========================  ============  =====================================

What failed and what was not done
---------------------------------

* The first clean run of release 1.4 (be5a0d2) signed off the base but not the
  ECO level, which read -34.2 ps at SS, and its make ended with a failure: the
  ECO level's own timing check, the hand-off clock check, which counted the 61
  tied spare flops as unclocked (mended in 6548f9a), and the spare usage
  table, which stopped on a bug (mended in the same commit). The table above
  gives the four edits that followed; the kept one passed in the second clean
  run.
* The ECO level's setup at SS (+8.5 ps) misses the +10 ps aim, though not the
  target of 0; the AOI22 and OAI22 of bits 13 and 12 stand in the module 6 um
  south of their registers.
* The carry finder judges by simulation, not proof (8,192 patterns, each step
  seen at least 2,688 times); the level's equivalence check is the proof.
* ``flow/layer_rc.tcl`` keeps release 1.3's fit, by the comparison above.
