Vologda-CFO integration notes
=============================

Vologda-CFO is delivered as one hard block, ``vologda_cfo``, in ASAP7. The line
terminal's DSP places four of them, one per upstream wavelength. Each takes
bursts on its west edge on clk_adc, derotates them and sends them out of its
east edge on clk_dsp 390 clk_dsp cycles later, with a register port and the
test pins on its south edge.

Release 1.4.1 is release 1.4 with two east-port fixes (Vologda-CFO interface,
sections Slips and Resets), laid out again from synthesis. Release 1.4 added 61
spare modules (1,342 cells) to the base layers, so that a later change can be
made in metal alone, and both keep the outline, pins, pin order, macro places,
function and timing targets below. Release 1.4.1 has two levels, both signed
off by the clean-checkout sign-off of 3201b6b
(runs/2026-12-25_release_1_4_1.rst):

* ``vologda_cfo_1g4``, the base: 58.90 mW, setup +12.4 ps at SS, hold +9.5 ps
  at FF, 66,593 instances. Build its views with ``make handoff``.
* ``vologda_cfo_1g4-meco``, the base's routed database with the error counters
  ``ADC_MISSING``, ``ADC_SPACING`` and ``DSP_SLIPS`` made to saturate at
  0xFFFF from 92 spare cells and wiring alone (Vologda-CFO interface, section
  Register map): 58.90 mW, setup +12.4 ps at SS, hold +9.5 ps at FF, the same
  cells at the same places, 190 nets rerouted. Build its views with ``make
  handoff HANDOFF_FLOW=build/meco/flow HANDOFF_BUILD=build/handoff_meco``,
  after ``make meco``.

The ECO level is the revision to integrate. Its cells, their places, the base
layers, pins, pin order and outline are the base's (sign-off's frozen check),
and its views replace the base's one for one; its port slacks are within 0.3 ps
of the base's, but for the register port outputs' setup, 4.3 ps less of 5,251
ps (``make port-slack`` on both runs). The spare flops' clocks are tied low, so the
views' clock check counts them apart. The notes below describe release 1.3.1,
whose figures both levels match within a few ps and 0.1 mW, but for the
east-port rules of release 1.4.1.

Release 1.3.1 is the 1.4 GHz grade of the block with its power brought
within the grade's budget. Both fast clocks run at 714 ps, and the function,
register map and latency are release 1.3's. Two groups of clk_dsp registers
that hold between bursts, the phasor lanes' copies of the step
(``lane_step``) and the derotator's tag stages (``tag_stages``), are clocked
through clock gates of their own, and the layout flow's settings were changed
for power (Vologda-CFO specification, section Release 1.3.1: power recovery).
The block was implemented anew from synthesis to GDS. The ECO stage on the
routed database found setup and hold within its margins and changed no cell.

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1ccbfae
gave SIGNOFF PASS for ``vologda_cfo_1g4`` with no item pending, at 58.87 mW
under the workload against the grade's 59.0 mW, so release 1.3.1 is signed off.
The project's own checks passed on the routed netlist, among them the proofs of
the two gated groups against release 1.3 (``make gate-proof``) and of the
design at a peak-share ratio of 0 against release 1.1 (``make eco-proof``).
``make handoff`` built and checked the views below from the ECO stage's routed
database (runs/2026-12-24_release_1_3_1.rst). The figures in these notes come
from that run unless another run is named.

Release 1.3.1 keeps the outline, the pins, their layers and their order, and
the macro places and orientations of releases 1.0 to 1.3, so a chip floorplan
made for them takes it unchanged. Its placement, clock trees, scan chains,
netlist, parasitics and timing views are new and replace release 1.3's.
Figures that rest on the register-file macros' single typical timing view or
on their estimated power are marked as estimates.

Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 216.108 by 112.320 um (24,273 um2), origin at the lower left
   * - Signal routing inside the block
     - M1 to M7
   * - Power
     - VDD and VSS straps on M7 to M9, pins on M9
   * - West pins (``adc_*``, ``clk_adc``, ``rst_adc_n``)
     - M4, ordered by symbol lane from north to south, X and Y of a lane
       together, with ``clk_adc`` in the middle of the edge
   * - East pins (``dsp_*``, ``clk_dsp``, ``rst_dsp_n``)
     - M4, in the same lane order, with ``clk_dsp`` in the middle of the edge
   * - South pins (``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, test and scan pins)
     - M5, between 5.0 and 68.7 um from the west edge

The abstract blocks M1 to M9 over the whole block, so route chip-level signals
around it or above M9, and reach the pins from outside the outline on their
own layer. Feed the supply from above, on the M9 straps (see Power).

Ports and budgets
-----------------

The ports, their format and their behaviour are specified in the Vologda-CFO
interface. The timing budgets at the block pins are these, with the driver
BUFx2_ASAP7_75t_R and a load of 4 fF on every port. Each budget counts from the
clock arrival at a reference register of the block, the register nearest the
mean arrival of its clock, so balance the chip's clock tree so that the chip's
launching and capturing registers see the clock when that register does. The
timing models give that arrival as the clock pin's insertion delay, and
section Clock arrivals gives it for release 1.3.1.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 26 26

   * - Ports
     - Edge
     - Budget
     - Worst setup slack at SS
     - Worst hold slack at SS, FF
   * - ``adc_*``
     - west
     - input delay 360 ps against clk_adc
     - +66.2 ps
     - +52.3 ps, +18.6 ps
   * - ``dsp_*``
     - east
     - output delay 400 ps against clk_dsp
     - +69.5 ps
     - +112.0 ps, +56.3 ps
   * - ``cfg_*`` inputs
     - south
     - input delay 4.5 ns against clk_cfg
     - +4,760 ps
     - +77.3 ps, +32.9 ps
   * - ``cfg_*`` outputs
     - south
     - output delay 4.5 ns against clk_cfg
     - +5,258 ps
     - +154.7 ps, +71.3 ps
   * - ``scan_in``, ``scan_out``
     - south
     - 4.5 ns each way against scan_clk, shift mode only
     - see the shift table
     - see the shift table

The port slacks come from ``make port-slack`` on the timing tables of
sign-off's run of ``vologda_cfo_1g4``, with sign-off's parasitics. Each is the
worst of func and capture, which read the same. The tightest are both on the
west inputs, the hold at FF (``adc_data[49]``) and the setup at SS
(``adc_data[166]``).

In shift mode every data port is timed against scan_clk with 4.5 ns each way.
The worst slacks in the shift timing tables of the same sign-off run, read as
``make port-slack`` reads those of func and capture, are these:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Worst setup slack at SS
     - Worst hold slack at SS
     - Worst hold slack at FF
   * - ``adc_*``
     - +4,937 ps
     - +50.3 ps (``adc_data[101]``)
     - +17.3 ps (``adc_data[49]``)
   * - ``dsp_*``
     - +4,985 ps
     - +107.9 ps
     - +52.4 ps
   * - ``cfg_*`` inputs
     - +4,484 ps
     - +27.7 ps (``cfg_req``)
     - +29.6 ps (``cfg_req``)
   * - ``cfg_*`` outputs
     - +4,956 ps
     - +178.7 ps
     - +62.8 ps
   * - ``scan_in``
     - +4,926 ps
     - +34.8 ps
     - +16.5 ps (``scan_in[33]``)
   * - ``scan_out``
     - +4,729 ps
     - +170.3 ps
     - +57.6 ps

The resets and ``test_capture`` are timed by a bound of one period of the
clock that takes them, and ``test_mode`` and ``scan_en`` are static in every
mode.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - clk_adc
     - 1.4 GHz (714 ps)
     - 24 ps
     - 8 ps
     - receiver front-end
   * - clk_dsp
     - 1.4 GHz (714 ps)
     - 24 ps
     - 8 ps
     - core PLL, same reference as clk_adc
   * - clk_cfg
     - 100 MHz
     - 24 ps
     - 8 ps
     - any, asynchronous
   * - scan_clk
     - 100 MHz
     - 300 ps
     - 8 ps
     - tester, shift mode only

clk_adc and clk_dsp must come from one reference, because the read side counts
freely after it aligns to the write pointer. Their phase is unknown, may be
anything and may differ between the four instances. The block treats the two
as asynchronous: every path between them is a crossing with a bound of one
period, and none is captured at speed. A slow drift between them is caught as
a slip and realigned, at the cost of the burst that is leaving, or of a burst
whose start word lies in the two entries that a backward slip skips. No word
leaves twice. A burst that is in the delay line at a realignment leaves later
or earlier by the cycles that clk_dsp gained or lost on clk_adc between its
entry and the realignment, and one that enters after it leaves at 389 to 392
cycles (Vologda-CFO interface, section Slips). clk_cfg is asynchronous to both.

Sign-off applies a derate of 5% for on-chip variation (0.95 early, 1.05 late)
and 10% on the register-file macros, whose only timing view is typical.
The two clock gates that release 1.3.1 adds on clk_dsp, for ``lane_step`` and
``tag_stages``, are inside the block and need nothing from the chip.

Clock arrivals
~~~~~~~~~~~~~~

Every figure below is measured on the routed layout of release 1.3.1 from the
block's clock pin, driven by BUFx2_ASAP7_75t_R.

``make handoff`` measured the clock at the budgets' reference registers
(Ports and budgets) in func mode, with the 5% derates and the hand-off SPEF of
each corner. Each corner ran in a session of its own, which picks its own
reference register:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS, early to late
     - TT, early to late
     - FF, early to late
   * - clk_adc
     - 233.9 to 276.3 ps
     - 182.1 to 214.1 ps
     - 155.0 to 180.8 ps
   * - clk_dsp
     - 170.3 to 204.3 ps
     - 131.0 to 156.3 ps
     - 110.3 to 131.2 ps
   * - clk_cfg
     - 88.8 to 108.0 ps
     - 67.9 to 81.9 ps
     - 56.9 to 67.9 ps

``make measure`` read the whole fast trees with sign-off's SPEF at SS and FF,
without the derates, because insertion delay and skew are nominal figures.
The register clock pins are the flip-flops' clock pins, without the clock
controllers' own flip-flops, which are clocked ahead of the gate and mux. The
macro clock pins are the register-file macros' clock pins on that clock. They
are clocked early on purpose, for the macros' input hold, and are left out of
the skew. The insertion delay is the latest arrival at any register or macro
clock pin of the domain, the controllers' own flip-flops included.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - clk_adc, SS
     - clk_adc, FF
     - clk_dsp, SS
     - clk_dsp, FF
   * - Register clock pins
     - 255.3 to 276.9 ps
     - 165.9 to 181.9 ps
     - 189.1 to 214.6 ps
     - 115.8 to 132.6 ps
   * - Skew among them (limit 80 ps)
     - 21.6 ps
     - 16.1 ps
     - 25.5 ps
     - 16.8 ps
   * - Macro clock pins
     - 186.7 to 247.1 ps
     - 125.0 to 166.3 ps
     - 153.6 to 218.7 ps
     - 97.7 to 149.6 ps
   * - Insertion delay (limit 350 ps)
     - 288.0 ps
     - 184.4 ps
     - 218.7 ps
     - 149.6 ps

At both corners the latest clk_adc pin is a flip-flop of its own clock
controller, and the latest clk_dsp pin is a delay-line macro's read clock.

Resets
------

The three resets are asynchronous, active low, and may be asserted in any
order and combination. The block synchronizes each release in its own domain,
and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it is asserted
     - After its release
   * - ``rst_adc_n``
     - West words are dropped and every word in the delay line is lost. The
       east side sends nothing from the 7th clk_dsp edge after the pin falls.
       The register port and clk_dsp side go on.
     - The 10th clk_adc edge after the release takes the first west word.
       Words are written invalid until a start word arrives, so start the
       first burst from that edge on.
   * - ``rst_dsp_n``
     - ``dsp_*`` are 0 from the first clk_dsp edge after the pin falls. The
       west side and the estimator go on.
     - The read side aligns about 4 clk_dsp cycles after the release and sends
       nothing until it reads a start word, so the burst that was leaving is
       dropped and the next burst leaves whole.
   * - ``rst_cfg_n``
     - ``cfg_ack`` stays 0 and requests are ignored. Both fast domains keep
       their controls and go on.
     - The control registers hold their reset values, which are sent to both
       fast domains. A request still high at the release is served then.

After a fast reset the domain's controls are back at their defaults until
clk_cfg reloads them, so if a burst needs other controls, start it after the
reload. The Vologda-CFO interface, section Resets, gives the exact times.

Test
----

The block has three modes. In func mode hold ``test_mode``, ``scan_en`` and
``test_capture`` at 0. In shift mode (``test_mode`` = 1, ``scan_en`` = 1)
``scan_clk`` clocks every scan flip-flop. In capture mode (``test_mode`` = 1,
``scan_en`` = 0) an on-chip clock controller in each fast domain passes two
pulses of its own free-running clock on each rising edge of ``test_capture``,
and the tester gives clk_cfg its one pulse. clk_adc and clk_dsp must keep
running in every mode.

Your test controller must keep the tester protocol of the Vologda-CFO
interface, section Tester protocol:

* ``scan_en`` changes only while ``scan_clk`` and ``clk_cfg`` are low and no
  capture is in progress.
* While ``test_mode`` is 1, ``clk_cfg`` is held low except for exactly one
  pulse per capture request, given after both fast controllers have sent
  their two pulses.
* ``test_capture`` is held high for at least 20 ns for each request, and low
  for at least 20 ns before the next.

There are 40 chains, ``scan_in[39:0]`` to ``scan_out[39:0]``, stitched by
location after global placement and again leaf by leaf after the clock tree.
Each lies within one clock domain. The chains invert, because the library's
scan flip-flop has only an inverted output, so compare the shifted data with
the number of inversions along each chain. Release 1.3.1 was stitched anew,
so take its chains from its own netlist and not from an earlier release's.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Domain
     - Chains
     - Flip-flops each
     - Chain numbers
   * - clk_adc
     - 28
     - 285 or 286
     - all others
   * - clk_dsp
     - 11
     - 288 or 289
     - 21, 23, 25, 26, 28 to 33, 38
   * - clk_cfg
     - 1
     - 188
     - 2

The longest chain shifts in 289 cycles, 2.9 us at 100 MHz. The layout flow's
stitch step lists every chain with its ports, domain and length, and
``make scan-shift`` shifts a sequence through each chain of the routed netlist.

Power
-----

The block has one supply (VDD, 0.7 V typical) and one ground (VSS). Under the
testbench's workload run (16 samples a cycle at 1.4 GHz in both fast domains,
with the estimator clock-gated between bursts, the side ring, burst table and
ingress counters clocked only when written, and ``lane_step`` and
``tag_stages`` clocked only around a start word) sign-off's power check reads
58.87 mW at the typical corner, func mode, within the grade's budget of
59.0 mW. Of the total, 27.62 mW are the register-file macros. Because the
macros have no characterized power, 27.44 mW of that are the specification's
estimates of 2.5 mW per delay-line macro and 1.0 mW per bin macro, scaled by
1.40/1.25 to the faster clocks, and the rest is the macro instances' own rows
in sign-off's power table. The activity comes from a simulation without cell
delays, so glitch power is left out. Plan for the whole figure as an estimate.

Feed the block from a micro-bump array over it, each rail on its own 40 um
pitch across the whole block, with the VSS pads half a pitch from the VDD
pads in both directions. Sign-off models each feed as the M9 straps of its
rail under a 16 um pad, with one VDD pad at the centre of the die,
(108.054, 56.160) um, which leaves 15 VDD and 12 VSS pads over the block
(``signoff/power_sources.toml``, written by ``make power-sources``). The
block's M9 straps are spaced so that every pad wholly over the block covers
two whole straps of its rail wherever the array falls. A pad that overhangs
the west or east edge can cover only one, because the straps end inside the
block.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Rail
     - Static drop
     - Limit
     - Share of the limit used
   * - VDD
     - 1.44% (10.1 mV)
     - 3%
     - 48%
   * - VSS
     - 1.49% (10.4 mV)
     - 3%
     - 50%

The drops are those of sign-off's static IR check on the release 1.3.1
layout. The worst VDD point is a repair buffer that drives a write address bit
of the delay-line macros, at (173.0, 88.3) um, and the worst VSS point is an
inverter of derotator lane 7, at (136.4, 9.2) um. The 3% per rail is the
block's own share of the drop, from the bump pads down to its cells. The drop
in the bumps, package and board adds to it and must fit the chip's own share.
The drop figures rest on the macros' power estimates.

Hand-off views
--------------

``make handoff`` builds the views from the ECO stage's routed database
(``build/eco/flow``) into ``build/handoff/``, and ``make signoff`` runs it
after the sign-off run and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents and use
   * - GDS
     - ``vologda_cfo.gds``
     - The routed layout. The register-file macros are empty cells in it,
       because the kit has no layout for them, so merge the kit's views at the
       chip level as for any other instance of them.
   * - LEF
     - ``vologda_cfo.lef``
     - Abstract for chip-level placement and routing: the pins as drawn,
       M9 supply pins, and M1 to M9 obstructed over the whole block
   * - Liberty
     - ``vologda_cfo_SS.lib``, ``vologda_cfo_TT.lib``,
       ``vologda_cfo_FF.lib``
     - Timing model of the block in func mode at each corner, with both fast
       clocks at 714 ps and the clock trees and extracted parasitics inside.
       Use SS for setup and SS and FF for hold, with the macro paths as
       estimates.
   * - Netlist
     - ``vologda_cfo.v``
     - Routed gate-level Verilog with the stitched scan chains, for chip-level
       simulation, equivalence and flat timing
   * - SPEF
     - ``vologda_cfo_SS.spef``, ``vologda_cfo_TT.spef``,
       ``vologda_cfo_FF.spef``
     - Parasitics of the routed block for flat timing with the netlist,
       copied from the final step's extraction, which OpenROAD's extractor
       writes as sign-off's does. In the release 1.3.1 run each file equals
       sign-off's own extraction of the corner but for its date line. The
       kit's extraction rules hold one model, so the three files carry the
       same parasitics.
   * - SDC
     - ``vologda_cfo_func.sdc``, ``vologda_cfo_shift.sdc``,
       ``vologda_cfo_capture.sdc``
     - Constraints of each mode as read on the routed block, with propagated
       clocks, as plain SDC

Each timing model is written in func mode, in a session with only its
corner's libraries loaded, from the constraints without their input drivers.
Read the model of the corner that you time (SS for setup, SS and FF for
hold), and count your own drivers and loads. The models carry the block's
internal clock latency in their arcs, so give the block's clock pins your
clock with no extra latency, and balance your own launching and capturing
registers to the block's budget reference register, whose arrivals are given
in section Clock arrivals.

The corners are kept apart because a model written in a session that holds
several corners can take figures of the slow corner. On the flow's routed
layout of run t12 (before the ECO stage), an FF model written beside SS had
the FF clock-to-output (``dsp_valid`` 150.68 ps after ``clk_dsp`` at the
smallest slew and load, against 246.69 ps in the SS model) but the SS minimum
period on every clock pin (690.74 ps on ``clk_adc`` against 398.19 ps). The
models of ``make handoff`` come from one session a corner and carry each
corner's own figures. Input drivers are left out so that a driver on a clock
port can't enter the arcs. Your own drivers then count once, at the chip
level.

``make handoff`` checks every model at every build. It reads the model at the
chip level in OpenSTA, with the specification's budgets, BUFx2_ASAP7_75t_R on
every input, 4 fF on every output and the clocks at 714 ps. The model's worst
setup and hold slack of each port group must lie within 5 ps above and 10 ps
below the block's own, which the same build times flat at that corner in a
session of its own, with the hand-off SPEF. Every figure of the release 1.3.1
run passed, as the table shows (the block's slack, with the model's slack less
the block's in parentheses, so a positive difference is optimistic):

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 24 24

   * - Ports
     - Check
     - SS
     - TT
     - FF
   * - ``adc_*``
     - setup
     - 66.66 ps (+0.52)
     - 154.28 ps (+0.40)
     - 201.82 ps (+0.36)
   * - ``adc_*``
     - hold
     - 52.66 ps (+0.57)
     - 30.10 ps (+0.38)
     - 19.10 ps (+0.22)
   * - ``dsp_*``
     - setup
     - 61.50 ps (-5.74)
     - 129.95 ps (+0.42)
     - 176.32 ps (-4.38)
   * - ``dsp_*``
     - hold
     - 97.23 ps (-3.78)
     - 67.81 ps (-4.87)
     - 46.69 ps (-1.79)
   * - ``cfg_*`` inputs
     - setup
     - 4,755.38 ps (+0.40)
     - 4,996.57 ps (+0.29)
     - 5,124.57 ps (+0.26)
   * - ``cfg_*`` inputs
     - hold
     - 77.55 ps (+0.53)
     - 48.19 ps (+0.32)
     - 33.02 ps (+0.21)
   * - ``cfg_*`` outputs
     - setup
     - 5,257.46 ps (-3.71)
     - 5,332.23 ps (-2.70)
     - 5,373.91 ps (-2.31)
   * - ``cfg_*`` outputs
     - hold
     - 149.82 ps (-1.10)
     - 97.94 ps (-0.90)
     - 68.25 ps (-0.67)

The block's figures here differ from those of Ports and budgets, because
sign-off times the ports with another timer and picks other reference
registers in its own session (runs/2026-12-22_timing_models.rst). Against
sign-off's figures the models read up to 18.6 ps less slack (``dsp_*`` hold at
SS, 93.45 against 112.0 ps) and at most 1.0 ps more (``adc_*`` setup at SS,
67.19 against 66.2 ps). A model may read less slack than the block, because
the block credits clock reconvergence between its reference register and its
port registers, which your registers can't share. The models hold no shift or
capture timing, so time those modes flat.

For flat timing, and for the shift and capture modes, use the netlist with
the SPEF of the corner and the mode's SDC. The SDC files are plain SDC: they
source nothing, use no Tcl variables or control flow, and name only the
block's ports, pins, clocks and library cells. Every exception and case
analysis has the reason from the block's constraints in a comment directly
above it, and each file reads in OpenSTA with the netlist and the SS
libraries without a warning.

With the kit's ICG view, OpenSTA passes no rising clock edge through a clock
gate whose ENA or SE pin is held high, and the registers behind it are then
untimed. The SDC files therefore hold no clock gate pin high. In func mode
``test_mode`` is held low only at the shared select of the clock muxes, not at
the port, because a low ``test_mode`` holds both clock controllers' gates
open. In shift mode ``scan_en`` is held high at its other loads, and the test
enables of the clock gates (62 in release 1.3.1) are left free. Each of these
case values keeps the reason from the block's constraints, followed by the
reason for the move. A free enable adds only the gate's enable check, which
in func mode reads the same slack as in capture. If your chip-level
constraints hold ``test_mode`` or ``scan_en`` at the block's pins, the
registers behind the gates go untimed again in OpenSTA, so hold them at the
block's loads as the SDC files do.

``make handoff`` reads each mode's SDC in OpenSTA with the netlist and the SS
libraries, and fails unless a clock edge of the sense that each register
samples reaches every register clock pin. The pins are the flip-flops' clock
pins and both clock pins of each register-file macro. The check also fails
when the SDC does not read, when it finds no register or when its report is
missing. ``make handoff-bad`` shows it failing on a func SDC that holds
``test_mode`` low at the port, as release 1.0 did, on a shift SDC that holds
``scan_en`` high at the port, and on an SDC with a line that is no command.
In the release 1.3.1 run the first two bad inputs left 11,211 and 7,687 of the
11,424 register clock pins unclocked, the third did not read, and the
hand-off's own SDC files clocked every pin in each mode. The table gives
those counts beside the counts for the SDC files that release 1.0 delivered,
which the same check, run by hand on release 1.0's routed database, found
among its 11,315 register clock pins.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - Clocked, release 1.0 SDC on release 1.0
     - Clocked, release 1.3.1 SDC
     - Clocks at the register clock pins, release 1.3.1 SDC
   * - func
     - 205 of 11,315
     - 11,424 of 11,424
     - clk_adc 8,017, clk_dsp 3,204, clk_cfg 203
   * - shift
     - 5,634 of 11,315
     - 11,424 of 11,424
     - scan_clk 11,414, clk_adc 5, clk_dsp 5 (the controllers' own flops)
   * - capture
     - 11,315 of 11,315
     - 11,424 of 11,424
     - clk_adc 8,017, clk_dsp 3,204, clk_cfg 203

The abstract's pin shapes and layers equal those of the routed layout, and
its obstructions cover every routing layer that the layout uses.
``make handoff`` checks both, and in the release 1.3.1 run it compared all 571
pins and found M1 to M9 covered. ``make handoff-bad`` shows every check
failing on a damaged view.

The zero-delay simulation of the routed netlist in which each controller gives
exactly two full pulses per capture request, and clk_cfg one, with no runt
pulse entering or leaving capture, is ``make pulses`` on the routed netlist.
``make signoff`` runs it, and it passed in the release 1.3.1 run with both fast
clocks at 714 ps.
