Release 1.4: spare cells and a metal-only ECO
=============================================

Release 1.4 adds spare modules to the 1.4 GHz grade's base and makes the error
counters saturate on that base's routed database in metal alone. The base,
``vologda_cfo_1g4``, is signed off: the clean-checkout ``make signoff
SIGNOFF_FLAGS=--record`` of be5a0d2 gave SIGNOFF PASS (28 checks) with every
figure equal to run b4's (runs/excerpts/signoff_release_1_4.txt). The ECO level, ``vologda_cfo_1g4-meco``,
is built and checked but not signed off: in the same run its setup at SS read
-34.2 ps on ``ADC_MISSING`` bit 15 (3 endpoints), and the item stands in
``signoff/pending``. That run's other 28 checks passed, equivalence with the
saturating RTL and the planted wrapping fault among them; frozen failed on the
database start, and passed from the base's DEF afterwards.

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

``make rc-fit`` on run b2's routed layout and sign-off SPEF gave C per layer
within 6% of the fit from release 1.3 (M2 0.131 against 0.138 fF/um, M5 0.170
against 0.161, the rest within 3%) and the same R. The comparison of the
global-route estimate on the 100 worst endpoints with the new figures was not
run, so ``flow/layer_rc.tcl`` keeps release 1.3's fit.

Metal-only ECO
--------------

The stage went through these versions on the routed bases:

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
next[1] before the reset, nearest reset leaf        about -16 ps     OR2 at D of ADC_MISSING bits 15
                                                                     and 14, +17 ps before the edit
==================================================  ===============  =================================

In the last version ``ADC_SPACING`` holds through one pin of the net that
enables it, ``DSP_SLIPS`` and ``ADC_MISSING`` are forced at D, and about 65
spares are used. Sign-off of the edit before it (run m8) passed 28 checks,
equivalence against the saturating RTL and the fault among them, failed
frozen because sign-off's OpenROAD could not read the layout tool's database
as the start, and failed record, which had no row yet. With the base's DEF as
the start, the frozen check passed on the same layout (``signoff run --only
frozen``): 0 cells added, removed, resized or moved, 162 nets rerouted.

The clean run's ECO level used 65 of the 1,342 spare cells, in 10 of the 61
modules (``make spare-usage``): 43 from the half-pitch modules over the
register file and burst table and 22 from the lattice's, all within 35 um of
the register file's corner. Power under the workload rose by 0.001 mW (58.663
against 58.662 mW). The saturation case passed on the level's routed netlist
and failed on the base's, as it must. ``runs/layout_meco.png`` rings the used
spares on the level's layout.

What failed and what was not done
---------------------------------

* The ECO level misses setup at SS by 34.2 ps in sign-off (about 16 ps in the
  stage's own final report). The OR2 at D adds about 33 ps to the end of
  ``ADC_MISSING``'s longest carry chains, which keep about 17 ps before the
  edit in this placement (41 ps in run b2's, where the level read +3.3 ps).
  Three edits were tried on this base and on earlier ones; the level is not
  signed off and stands in ``signoff/pending``.
* The comparison of the refitted layer figures at global route was not run.
* The release runs of either level were not made. The clean run's make
  signoff ended with a failure: the ECO level's own timing check and the
  hand-off clock check, which counted the 61 tied spare flops as unclocked
  (mended after the run, in 6548f9a), and the spare usage table, which
  stopped on a bug (mended in the same commit).
