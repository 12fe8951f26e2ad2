Worst paths, buffer classes and the clk_adc controller
======================================================

This record reads the routed design in ``build/flow`` (``make final`` at
commit 0d4874d) through the whole sign-off run on it (SIGNOFF PASS, setup
+25.3 ps at SS, hold +9.4 ps at FF). Path lines come from sign-off's own
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). Where a figure is
not in them, it was timed in OpenROAD sessions of our own (their scripts are
not kept in the repository), one mode and corner a session, with sign-off's
Liberty copies, parasitics extracted as sign-off extracts them
(``rcx_patterns.rules`` and its via resistances), the SDC read with
``SIGNOFF_MODE`` set, propagated clocks and the SDC's 5% derates. On the
routed design these sessions read setup +25.3 ps and hold +25.5 ps at SS in
func, the same as sign-off to 0.1 ps, and the extracted SPEF was identical to
sign-off's ``SS.spef`` line for line.

Worst paths
-----------

Setup at SS is the same in func and capture, because the controllers pass the
same clocks to the flip-flops in both. Cells are those between the launching
and the capturing flip-flop.

=======  =====  =====================================================  =================================  =======================
Clock    Slack  Start and end point                                    Logic between                      Class
=======  =====  =====================================================  =================================  =======================
clk_adc  +25.3  ``u_fft.g_stage[2]...sin_digits[16]`` to               15 cells: 4 FA, 2 XNOR2, 2 AO21,   FFT butterfly (rotator)
                ``...u_rotator.high[1][16]``                           a digit inverter with fanout 30
clk_adc  +25.5  ``u_fft.g_stage[2]...cos_digits[14]`` to               19 cells: 5 FA, 3 MAJ, 2 XOR2,     FFT butterfly (rotator)
                ``...u_rotator.high[0][21]``                           2 repair buffers (fanout 29)
clk_adc  +25.7  ``u_fft.g_stage[3]...cos_digits[16]`` to               18 cells: 4 FA, 3 MAJ, 2 XOR2      FFT butterfly (rotator)
                ``...u_rotator.high[0][21]``
clk_adc  +25.7  ``u_refine.operand[2]`` to                             16 cells: 5 FA, 2 AO32, 2 AO21     refinement multiply
                ``u_refine.product_high[21]``
clk_adc  +26.5  ``u_fft.g_stage[0].u_stage.difference_im[1]`` to       17 cells: 4 FA, 4 MAJ, 2 OA21      FFT butterfly (rotator)
                ``...u_rotator.high[3][21]``
clk_dsp  +36.6  ``u_derotator.g_lane[1]...symbol_stages[3][1][6]`` to  17 cells: 7 FA, 5 INV, OR2, AO332  derotator multiply
                ``...q_cos[1][12]``
clk_dsp  +38.2  lane 0 ``symbol_stages[3][0][7]`` to ``q_sin[0][12]``  17 cells: 7 FA, 5 INV, AO222       derotator multiply
clk_dsp  +41.2  lane 6 ``symbol_stages[3][1][5]`` to ``i_cos[1][12]``  14 cells: 6 FA, 3 INV, 2 AO32      derotator multiply
clk_dsp  +42.5  lane 3 ``symbol_stages[3][1][1]`` to ``i_sin[1][12]``  19 cells: 7 FA, 6 INV, AO222       derotator multiply
clk_dsp  +45.5  lane 1 ``symbol_stages[3][1][6]`` to ``q_sin[1][12]``  17 cells: 7 FA, 5 INV, OR2, AO332  derotator multiply
=======  =====  =====================================================  =================================  =======================

The clk_dsp paths start at the symbol operand of a lane's multiplier, not at
the phasor. The classes named in the plan come further down, timed in our
own sessions on the same layout:

===================================  ==========  =================================================
Class                                Worst (ps)  Path
===================================  ==========  =================================================
Phasor fanout to the multipliers     +50.3       ``u_phasor.g_lane[3]...sin_magnitude[1]`` to
                                                 lane 3 ``i_sin[1][12]``
Port, west inputs                    +99.2       ``adc_data[114]`` to ``u_ingress.word_data[114]``
Port, east outputs                   +141.4      ``u_derotator.dsp_tag[3]`` to ``dsp_tag[3]``
Crossings (set_max_delay, sign-off)  +290.9      ``u_burst_table.status[1][0]`` to
                                                 ``u_phasor.phase_step[14]``
Macro read to the read register      +388.9      bank macro ``rdata_out[51]`` to
                                                 ``g_slice[0].mux_data[51]``
===================================  ==========  =================================================

The read registers' own worst endpoint reads +201.1 ps, on the bank select
rather than on the macro's data.

Every one of the worst hold paths at FF is a scan shift link: a flip-flop's QN
straight into the next flip-flop's SI, with no cell between. The same five
paths are the worst in func and capture (clocked by clk_adc) and in shift
(by scan_clk), with the same slack:

::

    0.0094  u_fft.g_stage[3]...u_rotator.high[0][10] -> ...u_rotator.high[0][9]/SI
    0.0095  u_head_buffer.g_word[6].stored[26]       -> u_estimator.since_accept[5]/SI
    0.0106  u_head_buffer.g_word[2].stored[63]       -> u_estimator.since_accept[0]/SI
    0.0108  u_fourth_power.g_lane[1].qq_high[3]      -> u_fourth_power.g_lane[1].q_digits[17]/SI
    0.0109  u_fft.g_stage[3]...u_rotator.low[0][22]  -> ...u_rotator.low[0][21]/SI

The worst clk_dsp hold paths are scan links too (+11.8 ps, the side ring and
the derotator lanes), and so are clk_cfg's (+19.0 ps). In the first, the
launching flip-flop hangs on leaf 66 of the estimator's gated branch at
151.5 ps and the capturing one on leaf 36 at 183.2 ps, so the link has 31.7 ps
of skew against it and 16.0 ps of reconvergence credit.

Hold, repair and tie cells
--------------------------

``scripts/buffer_classes.py`` (``make buffer-classes``) reads the routed
netlist and the cells' LEF views. It finds hold buffers by name (``hold*``),
repair buffers (``rebuffer*``, buffers and inverter pairs) and tie cells by
cell. A buffer is classed by the paths it lies on. It follows the buffer's
output through further buffers and inverters to the pins it reaches, and its
input back through the logic to the start points, registers (with their
clock), macros and input ports. The first rule that holds gives the class:

#. it reaches a macro input: macro inputs;
#. it reaches an output port, or an input port starts a path through it: ports;
#. the registers that start its paths and those that end them are in
   different clocks: crossings;
#. it reaches scan inputs (SI) alone: scan shift paths;
#. otherwise: functional paths.

A buffer on a net with both port and register start points counts as a port
buffer. The counts of the routed design, from ``make buffer-classes``:

============================  =====  ======
Class                         Hold   Repair
============================  =====  ======
Ports, west inputs (adc_*)    666    42
Ports, register port (cfg_*)  193    22
Ports, outputs                161    23
Ports, scan inputs            87     0
Ports, resets                 0      2
Scan shift paths              595    67
Macro inputs                  89     347
Crossings                     77     1
Functional paths              81     2,266
All                           1,949  2,770
============================  =====  ======

Hold buffers are 1,250 BUFx2 and 699 BUFx4. Half of them (1,107) serve the
ports, whose minimum delay is 0 at the mean clock arrival, so every input
needs 2 to 5 of them to its first register. The 77 on crossings are timed for
hold only in shift, where both ends run on scan_clk. The macro inputs need
only 89, because the macro clocks are early. The functional ones sit mostly
between registers with no logic between, in the FFT's delay lines and the
transport to the derotator. Repair buffers are 1,784 inverters and 986
buffers. The functional ones are spread over the derotator lanes (628), the
FFT (557), the side ring (284), the peak search (175) and the rest, and 1,229
of all repair buffers drive 15 or more pins themselves, so most split fanout.
The macro inputs' share is mostly the ingress word, which drives the three
banks of each slice and the head buffer. Besides these, 15 ``load_slew``
buffers sit on the reset and test inputs.

The tie cells hold:

==============================================  =====
What is tied                                    Cells
==============================================  =====
wmask_in of the delay-line macros (high)        576
wmask_in of the bin macros (high)               128
wdata_in[63:32] of the bin macros (low)         64
waddr_in[5] of the bin macros (low)             2
D of constant registers (37 twiddle digits,     54
the reset synchronizers' first stages, others)
Unused set or reset of asynchronous flip-flops  5
Test enable of the controllers' clock gates     2
All                                             831
==============================================  =====

``make buffer-classes-bad`` sees the script fail on a missing netlist and on
one that is cut short.

What limits setup and hold
--------------------------

Setup at SS is set by the multipliers. Each rotator path leaves a Booth digit
register, passes one inverter that drives 29 or 30 pins (about 55 ps) and then
a carry-save tree of 4 to 5 full adders and the final adder, about 690 ps of
data in an 800 ps period less 24 ps of uncertainty. The derotator's products
are of the same depth, with 7 full adders. Repair stops when the flow reads
zero, so the last paths are left wherever routing puts them. Rerunning the
flow from the clock tree with only the common part of the clock changed (run
c1 below) moved single endpoints by up to 34 ps, for example
``u_peak_search.g_square[1].high[19]`` from +52.3 to +18.3 ps. The next gain
is to repair with a setup margin. With ``SETUP_SLACK_MARGIN`` at 20 ps, our
sessions read +40.5 ps (run c2 below), 15 ps better than now, for 258 more
instances, and the SLVT share went from 8.2% to 12.4%. A larger margin was not
tried.

Hold at FF is set by the repair margin. The flow repairs to 12 ps with its own
parasitics and read +10.3 ps after routing, and sign-off reads +9.4 ps, on a
scan link that got no buffer. Every class sits at that margin, so hold only
gains from a larger ``HOLD_SLACK_MARGIN``, at the cost of buffers. The cheaper
change is in the count: the chains are stitched by location across leaves,
and a link within one leaf has about 25 ps of hold without a buffer (40 ps of
clock-to-output, less 8 ps of uncertainty and 7 ps of hold time). Stitching
each chain leaf by leaf should remove most of the 595 scan shift hold
buffers. This is an estimate and was not tried.

The clk_adc controller
----------------------

In func at SS, with the derates, the clock reached the controller's mux
output at 97 to 114 ps (early to late) on clk_adc and 77 to 93 ps on clk_dsp.
The late arrival splits as follows, from our sessions:

=====================================  =======  =======
Stage, SS late (ps)                    clk_adc  clk_dsp
=====================================  =======  =======
Port driver (the limits' BUFx2)        10.0     10.6
Pin buffer BUFx16f_SL, beside the pin  21.9     21.3
Pin wire to the controller, on M6      6.2      2.6
Leaf buffer BUFx6f_SL before the gate  18.2     16.3
Clock gate ICGx4_SL (0.8 fF load)      16.4     16.4
Mux AO22x2_SL                          41.5     25.3
At the mux output                      114.2    92.5
=====================================  =======  =======

Sign-off's func/SS setup report shows the two mux stages (fanout, load in fF,
slew, delay and arrival in ns):

::

     2   10.8830    0.0660    0.0415    0.1142 ^ u_adc_clock.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
     1    2.8030    0.0265    0.0253    0.0925 ^ u_dsp_clock.u_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)

Both controllers stand at their domains' centroids, clk_adc's at
(80.7, 52.2) um, 78 um from its pin at the middle of the west edge, and
clk_dsp's at (172.7, 50.1) um, 43 um from its pin. The pin wires run on M6,
the highest horizontal signal layer (M7 is vertical, M8 and M9 carry power),
so no faster layer is left. The gate and mux are already SLVT, the mux is the
kit's largest AO22 and the gate drives only the mux. The clk_adc controller
lost its time in two places. First, the tree builder hung the estimator's
clock gate, at (43.8, 29.6) um, straight on the mux output beside the tree's
root buffer (a BUFx4 14 um south), so the AO22 drove 61 um of wire and 10.9 fF
with 66 ps of slew. On clk_dsp the mux drives one root buffer 4 um away.
Second, on both pins the tree builder put a leaf buffer between the pin buffer
and the gate, because the gate shares the pin net with the controller's five
flip-flops, whose own delay chain balances them to the registers.

Fix
~~~

``flow/cts.tcl`` now does two things once the macro clocks are hung and
before the constraints are read again. It moves each controller's gate onto
the pin buffer's net, so the leaf buffer and its chain clock only the
controller's flip-flops. Where a controller's mux drives more than one root
buffer, it puts a BUFx16f_SL root buffer of its own beside the mux to drive
those loads. Both only change the common part of each tree, so they keep the
skew and the macro clock offsets. ``flow/config_route.mk`` sets
``SETUP_SLACK_MARGIN`` to 20 ps, for the reason above.

Each run started from a copy of ``build/flow`` with ``make cts grt route final
FLOW_BUILD=copy FLOW_THREADS=4``, and ``-o`` on the copy's floorplan and place
stamps, which hash the build folder's path and would otherwise redo both
stages. Synthesis, floorplan and placement were not redone. Run c0, with the
flow unchanged at 4 threads, gave a netlist and DEF identical to ``build/flow``.
Run c1 had the clock fix alone. Run c2 was made from a copy of commit 2d9a57d,
whose layout scripts are those of 0d4874d, with the margin on the command
line, c3 with the clock fix and the margin on the command line, and c4 from
the repository as changed, which gave a DEF identical to c3's. Setup and hold
are from our sessions, each the worst over every path group, and sign-off
read the same on c4 (below).

=========================================  ============  =========  =============  =============
Figure                                     c0, as now    c1, fix    c2, margin     c3 = c4, both
=========================================  ============  =========  =============  =============
clk_adc mux output, SS early to late (ps)  97 to 114     70 to 84   not run        70 to 84
clk_dsp mux output, SS early to late (ps)  77 to 93      66 to 80   not run        66 to 80
clk_adc registers, SS late (ps)            277 to 307    not run    not run        261 to 287
clk_dsp registers, SS late (ps)            212 to 230    not run    not run        199 to 217
Insertion, make measure, adc SS / FF (ps)  321 / 232     300 / 227  321 / 232      300 / 227
Insertion, make measure, dsp SS / FF (ps)  251 / 191     239 / 184  251 / 191      239 / 184
Skew, make measure, adc / dsp (ps)         31 / 42       32 / 42    31 / 42        32 / 42
Setup SS, func and capture (ps)            +25.3         +18.3      +40.5          +40.8
Hold SS, func and capture (ps)             +25.5         +25.7      +26.2          +24.5
Hold FF, func and capture (ps)             +9.4          +10.4      +10.6          +11.2
Hold SS / FF, shift (ps)                   +23.2 / +9.4  not run    +26.2 / +10.6  +15.4 / +10.3
Setup SS, shift (ps)                       +335.7        not run    +338.4         +331.4
Instances                                  63,907        63,979     64,165         64,189
=========================================  ============  =========  =============  =============

The c0 setup and hold are sign-off's, and the other c0 figures our own. The
clk_adc controller now meets 90 ps, and insertion fell by 21 ps on clk_adc and
13 ps on clk_dsp at SS. The fix alone (c1) read 7 ps less setup than c0, on
estimator paths whose clocks it did not change apart from the common part, and
the margin alone (c2) and both together (c3) read the same setup within 0.3
ps. So the loss in c1 is the spread of the last repair, and the margin is what
gains setup. The tree part of clk_adc grew from 163 to 193 ps to 177 to 203
ps, because the new root buffer now drives what the mux drove, and stays
within its 250 ps.

Shift hold at SS fell from +23.2 to +15.4 ps, on
``u_regfile.u_adc_status.u_cfg_sync.stage1_reg[1]``. With the faster mux, the
clk_adc registers see scan_clk 9 ps sooner, and ``shift_hold.tcl`` evens the
domains only to within 10 ps, so the clk_adc registers stay 10 ps ahead of
the register port's. The worst hold of the design (+10.3 ps, shift at FF)
is still better than before. Evening the domains to within 5 ps should win
these 9 ps back, which was not tried.

Sign-off's slack group on the DEF and GDS of c4 (``signoff run --only slack
-j 4`` with a copy of ``signoff/vologda_cfo.toml`` whose files point at c4)
read the same figures as our sessions:

::

    PASS  slack        63 of 63 items passed, 740 s
    figures: period_ns=0.8 setup_slack_ns=0.040763 hold_slack_ns=0.010319
    hold_slack_shift_SS_ns 0.015391   hold_slack_func_FF_ns 0.011193

Its five worst setup paths are now three FFT rotators and two refinement
multiplies on clk_adc (+40.8 to +43.9 ps) and derotator multiplies on
clk_dsp (+41.1 to +49.2 ps).

Open
----

* The rest of sign-off (clocks, electrical, DRC, LVS, power and IR among
  them) and the own checks (scan shift, pulses, four-state, equivalence) have
  not run on the changed layout.
* The specification's clock budget still gives the figures of c0.

Figures from ``make worst-paths``
---------------------------------

The sessions above were run by hand, and their scripts were not kept.
``make worst-paths`` (scripts/worst_paths.tcl and worst_paths.py, commit
964d0d4) now times the routed design with sign-off's parasitics, one mode and
corner a session, and gives the worst path of each clock and class. It fails
unless its worst setup and hold per mode and corner equal sign-off's tables to
1 ps. On the release 1.0 layout (cd8eda4's clean checkout) it equals them to
under 0.001 ps, and it gives, at SS in func::

    func  SS  setup  clk_adc  register_to_register  +40.8   ...g_stage[2]...cos_digits[12] -> ...g_stage[2]...
    func  SS  setup  clk_adc  input_to_register     +111.8  adc_data[106] -> u_ingress.word_data[106]
    func  SS  setup  clk_dsp  register_to_register  +41.1   ...g_lane[5]...symbol_stages[3][1][2] -> ...i_cos[1][...]
    func  SS  setup  clk_dsp  register_to_output    +145.4  u_derotator.dsp_tag[0] -> dsp_tag[0]
    func  SS  setup  clk_dsp  out_of_macro          +385.1  ...g_slice[0].g_bank[0]...rdata_out[46] -> ...mux_data[46]
    func  SS  setup  clk_dsp  crossing              +299.8  u_burst_table.status[1][0] -> u_phasor.phase_step[6]
    func  SS  hold   clk_cfg  input_to_register     +113.3  cfg_addr[4] -> u_regfile.u_adc_ctrl.dirty_reg

These replace the class figures of the hand-run sessions above, which were
taken on an earlier layout (the west inputs at +99.2, the macro read at
+388.9 and the crossings at +290.9 ps). The worst register-port input hold is
+113.3 ps at SS, on a path that ``make port-slack`` does not see, because that
endpoint's own worst path starts at a synchronizer; the +182.3 ps that the
README gave for release 1.0 came from ``make port-slack``.
