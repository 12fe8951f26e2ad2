Vologda-CFO integration notes
=============================

Vologda-CFO is delivered as one hard block, ``vologda_cfo``, in ASAP7. The line
terminal's DSP places four of them, one per upstream wavelength. Each takes
bursts on its west edge on clk_adc, derotates them and sends them out of its
east edge on clk_dsp 390 clk_dsp cycles later, with a register port and the
test pins on its south edge.

The block is signed off. Release 1.2 adds the peak-share test (Vologda-CFO
interface, section Peak-share test) by a functional ECO on release 1.1's
routed database. ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 24baf6f gave SIGNOFF PASS for release 1.1's routed design and for the
ECO's (``vologda_cfo-eco``), the project's own checks passed on both routed
netlists, and ``make handoff`` built and checked the views below from the
ECO's database (runs/2026-12-23_eco_1_2.rst). The figures in these notes come
from that run unless another run is named. Releases 1.1 and 1.2 keep the
outline, the pins and their layers, and the macro places and orientations of
release 1.0, so a chip floorplan made for 1.0 takes them unchanged. Release
1.2 also keeps 1.1's placement and clock trees but for the ECO's own cells,
and its timing views, netlist and parasitics replace 1.1's. Figures that rest
on the register-file macros' single typical timing view or on their estimated
power are marked as estimates.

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
mean clock arrival at the block's own port registers, so balance the chip's
clock tree so that the chip's launching and capturing registers see the clock
when the block's port registers do. The timing models give that arrival as the
clock pin's insertion delay.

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
     - +166.8 ps
     - +34.6 ps, +11.3 ps
   * - ``dsp_*``
     - east
     - output delay 400 ps against clk_dsp
     - +160.2 ps
     - +121.9 ps, +52.8 ps
   * - ``cfg_*`` inputs
     - south
     - input delay 4.5 ns against clk_cfg
     - +4,739 ps
     - +51.3 ps, +18.0 ps
   * - ``cfg_*`` outputs
     - south
     - output delay 4.5 ns against clk_cfg
     - +5,221 ps
     - +156.1 ps, +69.6 ps
   * - ``scan_in``, ``scan_out``
     - south
     - 4.5 ns each way against scan_clk, shift mode only
     -
     -

The port slacks are the worst of func and capture, by clock and class, from
``make port-slack`` on the timing tables of the ECO's sign-off run, with
sign-off's parasitics. In shift mode, against scan_clk, the west inputs hold
+9.1 ps at FF (``adc_data[100]``) and the register port's inputs +2.7 ps at SS (``cfg_wdata[2]`` into
``ctrl_derotate_enable``), from ``make worst-paths``. The resets and ``test_capture``
are timed by a bound of one period of the clock that takes them, and
``test_mode`` and ``scan_en`` are static in every mode.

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
     - 1.25 GHz
     - 24 ps
     - 8 ps
     - receiver front-end
   * - clk_dsp
     - 1.25 GHz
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
a slip and realigned, at the cost of the burst that is leaving, and the
latency after a forward slip was 389 cycles in the testbench's slip run
(Vologda-CFO interface, section Slips). clk_cfg is asynchronous to both.

Sign-off applies a derate of 5% for on-chip variation (0.95 early, 1.05 late)
and 10% on the register-file macros, whose only timing view is typical. The
insertion delay from the clock pin, controller included, is 290.8 ps on
clk_adc (at a delay-line write clock, with the registers from 259.2 to 290.5
ps) and 233.4 ps on clk_dsp at SS, within the specification's 350 ps, and the
skew among the registers of each fast domain is at most 36.7 ps and 31.2 ps
(``make measure`` on the ECO's routed layout, the worse of SS and FF), as in
release 1.1.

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
       east side stops sending within a few cycles. The register port and
       clk_dsp side go on.
     - The 10th clk_adc edge after the release takes the first west word.
       Words are written invalid until a start word arrives, so start the
       first burst from that edge on.
   * - ``rst_dsp_n``
     - ``dsp_valid`` is 0. The west side and the estimator go on.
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
Each lies within one clock domain. The chains
invert, because the library's scan flip-flop has only an inverted output, so
compare the shifted data with the number of inversions along each chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Domain
     - Chains
     - Flip-flops each
     - Chain numbers
   * - clk_adc
     - 28
     - 281 or 282
     - all others
   * - clk_dsp
     - 11
     - 288 or 289
     - 4, 23, 27, 31, 33 to 39
   * - clk_cfg
     - 1
     - 180
     - 0

The longest chain shifts in 289 cycles, 2.9 us at 100 MHz. The layout flow's
stitch step lists every chain with its ports, domain and length, and
``make scan-shift`` shifts a sequence through each chain of the routed netlist.

Power
-----

The block has one supply (VDD, 0.7 V typical) and one ground (VSS). Under the
testbench's workload run (16 samples a cycle at 1.25 GHz in both fast domains,
with the estimator clock-gated between bursts and the side ring, burst table
and ingress counters clocked only when written) sign-off's power check reads
52.3 mW at the typical corner, func mode, against 56.4 mW for release 1.0. Of
that, 24.7 mW are the register-file
macros, taken from the specification's estimates of 2.5 mW per delay-line
macro and 1.0 mW per bin macro, because the macros have no characterized
power. The activity comes from a simulation without cell delays, so glitch
power is left out. Plan for the whole figure as an estimate.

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
     - 1.10% (7.7 mV)
     - 3%
     - 37%
   * - VSS
     - 1.15% (8.0 mV)
     - 3%
     - 38%

The 3% per rail is the block's own share of the drop, from the bump pads down
to its cells. The drop in the bumps, package and board adds to it and must fit
the chip's own share. The drop figures rest on the macros' power estimates.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff/``, and ``make signoff`` runs it after the sign-off run.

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
     - Timing model of the block in func mode at each corner, with the clock
       trees and extracted parasitics inside. Use SS for setup and SS and FF
       for hold, with the macro paths as estimates.
   * - Netlist
     - ``vologda_cfo.v``
     - Routed gate-level Verilog with the stitched scan chains, for chip-level
       simulation, equivalence and flat timing
   * - SPEF
     - ``vologda_cfo_SS.spef``, ``vologda_cfo_TT.spef``,
       ``vologda_cfo_FF.spef``
     - Parasitics of the routed block for flat timing with the netlist. The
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
registers to the block's budget reference register. On the routed layout of
release 1.2 its clock arrived at these times in func mode, with the 5% derates
and measured from a clock pin driven by BUFx2_ASAP7_75t_R (``make handoff``,
each corner in a session of its own; release 1.0's table differed by up to
8.1 ps):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS, early to late
     - TT, early to late
     - FF, early to late
   * - clk_adc
     - 220.0 to 263.0 ps
     - 170.9 to 202.6 ps
     - 145.2 to 171.5 ps
   * - clk_dsp
     - 168.7 to 203.5 ps
     - 131.6 to 158.4 ps
     - 113.1 to 135.2 ps
   * - clk_cfg
     - 92.7 to 112.7 ps
     - 70.6 to 84.6 ps
     - 58.5 to 69.7 ps

Read at the chip level in OpenSTA with the specification's budgets, each
model gives the worst setup and hold slack of ``adc_*``, ``dsp_*`` and
``cfg_*`` within 5 ps above and 10 ps below the block's own timing at that
corner, and ``make handoff`` checks this at every build. In the release 1.2
run the largest differences were -4.9 ps on ``dsp_*`` setup and +2.8 ps on
``cfg_*`` output setup, both at SS (runs/excerpts/own_checks_release_1_2.txt,
and runs/2026-12-22_timing_models.rst for the method). A
model may read less slack than the block, because the block credits clock
reconvergence between its reference register and its port registers, which
your registers can't share. The models hold no shift or capture timing: time
those modes flat.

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
enables of the clock gates (9 in release 1.0, 60 in release 1.1) are left free. Each of these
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
The counts below come from ``make handoff`` at commit 956257e on the routed
database of release 1.0. Those of the release 1.0 SDC files come from the same
check, run by hand on the files that the release delivered. On the routed
database of release 1.1, ``make handoff`` in the clean checkout found every
one of the 11,315 register clock pins clocked in each of the three modes
(runs/excerpts/own_checks_release_1_1.txt), and on the ECO's routed database
of release 1.2 every one of 11,423 (108 new registers): clk_adc 8,017, clk_dsp
3,203 and clk_cfg 203 in func and capture, scan_clk 11,413 in shift
(runs/excerpts/own_checks_release_1_2.txt).

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - Clocked, release 1.0 SDC
     - Clocked, current SDC
     - Clocks at the register clock pins, current SDC
   * - func
     - 205 of 11,315
     - 11,315 of 11,315
     - clk_adc 7,917, clk_dsp 3,203, clk_cfg 195
   * - shift
     - 5,634 of 11,315
     - 11,315 of 11,315
     - scan_clk 11,305, clk_adc 5, clk_dsp 5 (the controllers' own flops)
   * - capture
     - 11,315 of 11,315
     - 11,315 of 11,315
     - clk_adc 7,917, clk_dsp 3,203, clk_cfg 195

The abstract's pin shapes and layers equal those of the routed layout, and
its obstructions cover every routing layer that the layout uses.
``make handoff`` checks both, and ``make handoff-bad`` shows every check
failing on a damaged view.

The zero-delay simulation of the routed netlist in which each controller gives
exactly two full pulses per capture request, and clk_cfg one, with no runt
pulse entering or leaving capture, is ``make pulses`` on the routed netlist.
``make signoff`` runs it, and it passed in the release run.
