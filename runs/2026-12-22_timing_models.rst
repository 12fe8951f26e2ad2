Timing models against the block's own timing
============================================

The hand-off writes one Liberty timing model of the block per corner (SS, TT
and FF), each in a session of its own and from a copy of the constraints
without ``set_driving_cell``. This record compares each model, read at the
chip level, with the block's own flat timing at the same corner, and gives the
tolerance that ``make handoff`` now holds the models to.

The run was ``make handoff handoff-bad HANDOFF_BUILD=/var/cache/vologda_cfo/h4/handoff``,
with the flow's results given to make as old files (``-o``), on the routed
database ``build/flow/6_final.odb`` (sha256 a6d4346e7e4444e9...), with the
hand-off scripts of this record in the working tree of commit 050d364. From an
empty folder it took 3 minutes 37 seconds on 4 threads, and its check lines
are in runs/excerpts/handoff_checks.txt. The abstract and the
three models it wrote are byte for byte those that the ``make signoff`` run
started on commit 0d4874d wrote into ``build/handoff``.

How the figures are made
------------------------

The block's own figures come from the layout tool's timer (step ``ports`` of
``flow/handoff.tcl``). It reads the routed database, the corner's libraries,
the hand-off SPEF of that corner and the func constraints with their drivers,
loads and port budgets, and reports the worst setup and hold slack of four
port groups: the inputs ``adc_*``, the register-port inputs ``cfg_req``,
``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, the outputs ``dsp_*``, and the
register-port outputs ``cfg_ack`` and ``cfg_rdata``.

The chip-level figures come from OpenSTA 3.1.0 (step ``model`` of
``flow/handoff_sta.tcl``). It writes a chip top that holds ``vologda_cfo`` as a
cell of the model, with the three clocks on its ports, 24 ps and 8 ps of
uncertainty, BUFx2_ASAP7_75t_R on every input and 4 fF on every output. The
specification's budgets (360 ps on ``adc_*``, 400 ps on ``dsp_*``, 4.5 ns on
``cfg_*``) count from the chip's own registers. These are taken to be clocked
when the block's budget reference register is, at its early arrival for one
check and its late arrival for the other, as the block's own budgets count.

==========  ======  ==============  ==============
Clock       Corner  Early arrival   Late arrival
==========  ======  ==============  ==============
clk_adc     SS      243.7 ps        288.8 ps
clk_dsp     SS      181.0 ps        216.8 ps
clk_cfg     SS      89.2 ps         108.3 ps
clk_adc     TT      187.2 ps        218.9 ps
clk_dsp     TT      139.2 ps        166.7 ps
clk_cfg     TT      67.9 ps         81.8 ps
clk_adc     FF      155.9 ps        183.5 ps
clk_dsp     FF      118.3 ps        140.1 ps
clk_cfg     FF      56.6 ps         67.5 ps
==========  ======  ==============  ==============

The arrivals are measured from the clock edge at a clock port driven by
BUFx2_ASAP7_75t_R.

Figures
-------

Worst slack in ps. The difference is the model's slack less the block's, so a
positive difference is optimistic.

========  ======  =====  =======  =======  ==========
Group     Corner  Check  Block    Model    Difference
========  ======  =====  =======  =======  ==========
adc_in    SS      setup  93.59    94.01    +0.41
adc_in    SS      hold   57.95    58.48    +0.53
cfg_in    SS      setup  4719.22  4719.66  +0.44
cfg_in    SS      hold   105.42   106.01   +0.58
dsp_out   SS      setup  122.01   123.55   +1.54
dsp_out   SS      hold   114.83   107.59   -7.24
cfg_out   SS      setup  5270.28  5270.57  +0.30
cfg_out   SS      hold   129.84   127.81   -2.03
adc_in    TT      setup  207.94   208.25   +0.32
adc_in    TT      hold   33.87    34.18    +0.32
cfg_in    TT      setup  4979.51  4979.86  +0.35
cfg_in    TT      hold   66.94    67.32    +0.39
dsp_out   TT      setup  206.83   207.77   +0.94
dsp_out   TT      hold   70.36    68.34    -2.01
cfg_out   TT      setup  5340.90  5340.65  -0.25
cfg_out   TT      hold   84.37    82.92    -1.45
adc_in    FF      setup  266.04   266.32   +0.29
adc_in    FF      hold   19.86    20.07    +0.21
cfg_in    FF      setup  5117.55  5117.87  +0.31
cfg_in    FF      hold   44.67    44.91    +0.24
dsp_out   FF      setup  254.14   255.11   +0.97
dsp_out   FF      hold   47.96    46.45    -1.51
cfg_out   FF      setup  5380.46  5380.04  -0.42
cfg_out   FF      hold   58.13    57.05    -1.09
========  ======  =====  =======  =======  ==========

Tolerance
---------

A model may show at most 5 ps more slack than the block at any port group and
corner, and at most 10 ps less (``HANDOFF_TOLERANCE`` in ``flow/handoff.mk``).
Optimism is bounded tightly, because it would hide a miss at the chip, and
5 ps leaves room for the model's tables, which are looked up at the chip's own
slews and loads. The models were at most 1.5 ps optimistic. The pessimistic side is wider because the block takes
clock reconvergence credit between its reference register and the port
register on a path, which a chip whose registers sit on its own tree can't
take. On the worst ``dsp_out`` hold path at SS that credit is 20.0 ps
(``u_derotator.g_lane[0].u_lane.y_out[4]`` to ``dsp_data[100]``), and the model
reads 7.2 ps less there.

Traps
-----

Both traps of the closing notes were tried by hand with the step ``corner``
of ``flow/handoff.tcl`` on the routed database of the earlier ``make signoff``
run, and neither appears with this layout tool. An SS model written from the
constraints with ``set_driving_cell`` came out byte for byte the same as the
hand-off's. An FF model written with the SS and FF libraries loaded in one
session had the same arcs as the hand-off's FF model, but its header named
the SS operating point (0.63 V, 100 C). The hand-off keeps one session per
corner and the stripped constraints, so neither depends on the tool.

Sign-off's own port slack
-------------------------

``make port-slack`` reads the tables of the sign-off run that ``make signoff``
made on commit 0d4874d. They come from another timer, from parasitics
extracted afresh and, in that timer's own session, from other reference
registers (for clk_dsp, ``u_derotator.g_lane[4].u_lane.i_sin[0][3]`` in place
of ``g_lane[5].u_lane.i_cos[0][12]``). Against those tables the models read up
to 18.7 ps less slack (``dsp_out`` hold at SS) and at most 2.0 ps more
(``adc_in`` hold at FF, 20.07 against 18.1 ps). Sign-off has no TT timing.

Bad input
---------

``make handoff-bad`` times the block at FF against the SS model, which is
what a model with the slow clock-to-output would show. Every group failed,
among them ``dsp_out`` hold at +129.18 ps and ``adc_in`` hold at -43.58 ps.

Not checked
-----------

The models cover the func mode only, as the hand-off writes them. The
register-file macros have a single typical view, so every figure that
passes through them is an estimate.
