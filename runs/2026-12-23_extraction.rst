The flow's extraction corrected, and the global-route estimate against sign-off
================================================================================

The layout flow's final report read +32.3 ps of setup slack at SS on release
1.1, against +38.5 ps at sign-off, and the parasitics alone made the
difference (see the record on the flow's parasitics). The flow's SPEF held 11%
more net capacitance than sign-off's from the same rules file and about a third
as many coupling capacitances. This record finds where the 11% comes from,
corrects the final report, and compares the wire estimate that the flow times
with after global route.

Every run below is on release 1.1's routed layout of commit 24baf6f (the
release run's ``build/flow``). Sign-off's parasitics come from ``signoff run
signoff/vologda_cfo.toml --only parasitics --out
build/signoff/v11_parasitics`` on that layout (PASS, 3 items, 191 s). Its func
SS table gives +38.5 ps of worst setup.

Method
------

One-off sessions of the layout tool (4 threads) extracted the final step's
input, ``6_1_fill.odb``, with the kit's ``rcx_patterns.rules``, changing one
extraction option at a time. OpenROAD extracted the routed DEF in the same way
as a check. Totals come from the SPEF reader of
``scripts/parasitics_compare.py``. Worst setup at SS in func mode comes from
OpenROAD sessions built like those of ``make parasitics-compare`` (routed DEF,
Liberty of SS, the release's constraints, one SPEF each), and the final figures
from ``parasitics_compare.py --corners SS`` itself.

Cause
-----

No option of the extraction command moves the total near sign-off's but the
context depth, and no depth brings the slack within 2 ps:

==============================================  ========  ===========  ==========  ============
Extraction of 1.1's layout                      Net C     Couplings    R, Mohm     Worst setup
==============================================  ========  ===========  ==========  ============
Layout tool, the flow's settings                52.83 pF  456,754      16.78       +32.6 ps
``-coupling_threshold 0.05``                    52.83 pF  788,906      16.78       not timed
``-coupling_threshold 1``                       52.83 pF  43,370       16.78       +32.6 ps
``-cc_model 3``                                 52.48 pF  396,990      16.78       not timed
``-cc_model 20``                                52.83 pF  456,754      16.78       not timed
``-max_res 0``                                  52.83 pF  486,676      16.78       +32.6 ps
``-max_res 500``                                52.83 pF  293,056      16.78       not timed
``-lef_res``                                    52.83 pF  471,474      18.33       +32.1 ps
Cut resistances set as sign-off sets them       52.83 pF  456,754      16.78       not timed
``-context_depth 10``                           52.83 pF  456,754      16.78       not timed
``-context_depth 3``                            52.11 pF  455,476      16.78       +33.3 ps
``-context_depth 2``                            51.37 pF  457,640      16.78       +34.1 ps
``-context_depth 1``                            48.64 pF  474,040      16.78       +36.3 ps
``-context_depth 1 -cc_model 3``                48.26 pF  410,322      16.78       +36.4 ps
``-context_depth 0``                            41.83 pF  523,874      16.78       +41.4 ps
OpenROAD, the final DEF, sign-off's cuts        47.57 pF  1,258,358    17.11       +38.5 ps
Sign-off's SPEF                                 47.57 pF  1,258,358    17.11       +38.5 ps
==============================================  ========  ===========  ==========  ============

The coupling threshold, the coupling reach and the resistor merging only share
the same capacitance out differently, and the earlier record showed that reading
the SPEF back moves the worst slack by 0.3 ps at most. The rules file holds
one model, so a second corner index is refused, and the layout's database
already holds the cut resistances that sign-off sets (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8).

The difference lies in how the layout tool's own extractor counts the metal
above and below a wire. A 20 um M3 wire drawn alone, or between two M3
neighbours, gets the same capacitance from both extractors (1.283 and 2.285 fF
against 1.282 and 2.284 fF). Crossing wires add about 1.4 times as much in the
layout tool as in OpenROAD:

==============================================  ===============  ===============
Added to the lone 20 um M3 wire                 Layout tool      OpenROAD
==============================================  ===============  ===============
M2 wires crossing below, 0.108 um pitch         +0.528 fF        +0.359 fF
M4 wires crossing above, 0.096 um pitch         +0.706 fF        +0.480 fF
Both                                            +0.957 fF        +0.712 fF
==============================================  ===============  ===============

The layout tool also counts the cells' own M1 obstructions, which OpenROAD
leaves out: with them taken out of a copy of the cell LEFs, its total fell by
0.69 pF and OpenROAD's not at all. A fit of each net's capacitance to its wire
length by layer gives the layout tool 23% more per um on M2, 10% on M3, 6% on
M4 and M5, and 1 and 4% less on M6 and M7, so the excess sits on the low
layers, over the densely filled cell rows. The power grid counts alike in both
(3.6 and 3.4 pF fewer without it).

Correction
----------

The final report now extracts the routed wires with OpenROAD's extractor, the
one that sign-off runs. ``flow/final_report.tcl`` takes each cut layer's
resistance from the layout's database and runs ``flow/extract.tcl`` in
OpenROAD on the final DEF, since OpenROAD can't read the layout tool's
database. The SPEF that it writes over ``6_final.spef`` is then read for each
corner as before. ``flow/flow.mk`` counts ``extract.tcl`` among the final
stage's inputs, so the change redoes the final stage only.

The final step was run again on 1.1's ``6_1_fill.odb`` with the new hooks
(``do-6_report`` of the stock flow in a folder of its own, 4 threads, 35 s).
Its SPEF equals sign-off's ``SS.spef`` line for line but for the date.

=====================================  ==========  ==========  ==========
1.1's layout, func mode                Sign-off    Flow,       Flow,
                                                   before      after
=====================================  ==========  ==========  ==========
Net capacitance                        47.57 pF    52.83 pF    47.57 pF
Coupling capacitances                  1,258,358   456,754     1,258,358
Resistance                             17.11 Mohm  16.78 Mohm  17.11 Mohm
Setup at SS, worst-path session        +38.5 ps    +32.6 ps    +38.5 ps
Hold at SS, worst-path session         +32.6 ps    +31.5 ps    +32.6 ps
Setup at SS, final report              +38.5 ps    +32.3 ps    +38.0 ps
Hold at SS, final report               +32.6 ps    +30.5 ps    +32.5 ps
Hold at FF, final report               +9.7 ps     +8.9 ps     +9.9 ps
=====================================  ==========  ==========  ==========

``parasitics_compare.py`` reads no difference in any clock and class at SS,
setup or hold, after the change. Before it, setup differed by -22 to +2 ps and
hold by -1 to +5 ps. The final report's last 0.5 ps
is the layout tool's timer, which slows a gate whose inputs switch together and
sign-off's timer doesn't. On the same SPEF it read 12 of sign-off's 100 worst
endpoints 1 to 6 ps lower than sign-off's table. With that effect turned off in
a one-off session, all 100 agreed within 0.14 ps.

Global-route estimate
---------------------

``make grt-compare`` (``scripts/grt_compare.py``) takes sign-off's 100 worst
setup endpoints at SS in func mode and times them in two sessions of the
layout tool on the global-routed ``5_1_grt.odb``: one on the flow's estimate
(``estimate_parasitics -global_routing`` after ``flow/parasitics.tcl``), one
on sign-off's ``SS.spef``. Both share the timer, so the difference is the wire
estimate's. ``make grt-compare-bad`` saw it fail on a missing database, on a
DEF given as the database and on sign-off's table cut in half.

::

  grt_compare: worst of the 100: +38.0 ps on sign-off's SPEF, +28.5 ps on the estimate
  grt_compare: estimate less sign-off: mean -9.0 ps, standard deviation 2.4 ps, from -15.4 (u_derotator.g_lane[3].u_lane.q_cos[1][11]$_DFF_P_/D) to -4.5 ps (u_estimator.u_peak_search.g_square[2].low[15]$_DFF_P_/D)
  grt_compare: 100 of 100 endpoints read worse on the estimate, 0 better

The estimate is pessimistic at every one of the 100 endpoints, by 9 ps on
average, and its worst (+28.5 ps) is the flow's own global-route report. Its
wires total 56.68 pF and 18.39 Mohm, 19% and 7% over sign-off's. A design
change judged at global route can therefore count on about 9 ps more at
sign-off on these paths, but no less than 4.5 ps, and with a spread of 11 ps
between paths.

Commands
--------

::

  signoff run signoff/vologda_cfo.toml --only parasitics --out build/signoff/v11_parasitics
  make -f $FLOW_HOME/Makefile do-6_report DESIGN_CONFIG=flow/config.mk WORK_HOME=WORK ...
  python3 scripts/parasitics_compare.py --corners SS --flow build/flow \
    --flow-spef WORK/results/asap7/vologda_cfo/base/6_final.spef \
    --signoff build/signoff/v11_parasitics --macros build/macros \
    --platform $FLOW_HOME/platforms/asap7 --out OUT
  make grt-compare grt-compare-bad WORST_SIGNOFF=build/signoff/v11_parasitics

WORK is a folder that holds a copy of ``6_1_fill.odb`` and ``6_1_fill.sdc``,
and the stock make call takes the other settings of the flow's own. The
scripts of the current checkout ran with the release's constraints
(``GRT_ROOT`` and, for ``parasitics_compare.py``, a copy beside them).

Since then
----------

The ECO stage and the hand-off views read the same SPEF: the ECO stage times
its start on the flow's final SPEF, and the hand-off copies the final SPEF of
the routed database for each corner instead of extracting again in the layout
tool. Release 1.3's figures are in its record.

Not run
-------

The stock part of the final step still extracts with the layout tool before
the hook, so its metrics file and its power-grid figures rest on that SPEF.
The global-route comparison covers setup at SS in func mode only, on one
layout, and hold was not compared.
