The flow's timing against sign-off's: the parasitics
====================================================

The layout flow's final report read less setup slack than sign-off on both
routed layouts: +32.3 against +38.5 ps at SS on release 1.1, and +28.9
against +35.7 ps on release 1.2's ECO layout. This record finds the cause.

Method
------

``make parasitics-compare`` (``scripts/parasitics_compare.py``, commit
b05cec7) times one routed layout in the sessions of ``make worst-paths``
(``scripts/worst_paths.tcl``: the routed DEF, the kit's Liberty of the corner,
the project's constraints in func mode), once with sign-off's SPEF of the
corner and once with the SPEF that the flow's final step extracted, which
serves every corner. Nothing else differs between the two sessions. It also
sums each SPEF's net capacitance and resistance. ``make
parasitics-compare-bad`` saw it fail on a missing SPEF, on a SPEF in other
units and on a session table without its worst setup line.

It ran on the layouts of the clean-checkout ``make signoff
SIGNOFF_FLAGS=--record`` of commit 9c72d7e of 2026-12-23 (17:41, 15 cores),
whose design and flow are those of the release run of 24baf6f, with sign-off's
parasitics from the same run: release 1.1's (``build/flow``) and the ECO's
(``build/eco/flow``).

Results
-------

=====================================  ==========  ==========  ==========  ==========
Worst slack, func mode                 1.1, sign-  1.1, flow   ECO, sign-  ECO, flow
                                       off SPEF    SPEF        off SPEF    SPEF
=====================================  ==========  ==========  ==========  ==========
Setup at SS, all paths                 +38.5 ps    +32.6 ps    +35.7 ps    +29.2 ps
Setup at SS, clk_dsp register paths    +41.5 ps    +36.7 ps    +41.5 ps    +36.7 ps
Setup at SS, clk_cfg inputs            +4,728 ps   +4,711 ps   +4,739 ps   +4,719 ps
Hold at SS, all paths                  +32.6 ps    +31.5 ps    +33.7 ps    +32.3 ps
Hold at FF, all paths                  +9.7 ps     +8.7 ps     +11.3 ps    +10.6 ps
=====================================  ==========  ==========  ==========  ==========

With sign-off's SPEF the sessions give sign-off's own worst setup (+38.5 and
+35.7 ps); with the flow's SPEF they give the flow's final report within
0.3 ps (+32.6 against +32.3, +29.2 against +28.9). The whole difference is
therefore the parasitics, not the timer, the constraints or the corners: 5.9
ps of setup on 1.1's worst path and 6.5 ps on the ECO's, the same FFT path.
Across the path classes the flow's SPEF costs 4 to 25 ps of setup, the most on
long register-port paths of clk_cfg, and moves hold by -2.3 to +4.3 ps.

================================  ==============  ==============  ==============  ==============
SPEF                              1.1, sign-off   1.1, flow       ECO, sign-off   ECO, flow
================================  ==============  ==============  ==============  ==============
Nets                              67,100          67,102          67,972          67,974
Net capacitance in all            47.57 pF        52.83 pF        49.45 pF        54.90 pF
Coupling capacitances             1,258,358       456,754         1,300,956       474,758
Resistance in all                 17.11 Mohm      16.78 Mohm      17.51 Mohm      17.18 Mohm
================================  ==============  ==============  ==============  ==============

The flow's extraction gives 11% more net capacitance than sign-off's from the
same rules file (the kit's ``rcx_patterns.rules``, one model) and keeps about
a third as many coupling capacitances, and 2% less resistance. Sign-off's
extraction sets a resistance for each cut layer before it extracts; a one-off
session of the layout tool, not kept in the project, extracted 1.1's layout
with and without those cut resistances and wrote the same totals (52.83 pF,
16.78 Mohm), so the flow's extractor does not take them from the layers. The
one-off's SPEF matched the flow's own but for six ground capacitances and six
resistors.

The flow reads its extracted SPEF only in its final report. Its repair after
global route, and the ECO stage's, time the layout on wires estimated from the
global route with the platform's layer resistances and capacitances, which is
a different estimate: at global route the ECO's new paths read up to 45 ps
worse than sign-off later did (runs/2026-12-23_eco_1_2.rst, attempt d). That
estimate was not compared here. The flow's SPEF is pessimistic in setup in
most path classes and in each overall worst hold figure above, but reads up
to 4.3 ps more hold slack than sign-off's in some classes (clk_cfg register
outputs at SS), so the flow's final report does not stand in for sign-off's
hold. The figures in the notes are sign-off's.
