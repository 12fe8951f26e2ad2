Vologda-CFO specification
=========================

Vologda-CFO removes the carrier frequency offset of each upstream burst in the
receiver of a coherent PON line terminal. A burst enters on the west edge at 16
symbols a cycle on clk_adc and waits in a delay line of 384 cycles. While it
waits, the estimator takes the head of its X polarization, raises the symbols
to the fourth power to strip the QPSK modulation, runs an N-point FFT, finds
and interpolates the spectral peak, and turns it into a phase increment per
symbol. The increment crosses into clk_dsp before the burst's first word leaves
the line, and the derotator turns every symbol of both polarizations back by
its own phase. The burst leaves on the east edge in the same format, a fixed
number of clk_dsp cycles after it entered.

The block is one flat level in ASAP7, with 11 SRAM macros and about 64,000
routed instances (see Size). Release 1.3 runs both fast clocks at 1.4 GHz, so
at its full clock it serves 11.2 GBd, where releases 1.0 to 1.2 ran them at
1.25 GHz for 10 GBd. Every figure counted in cycles or in turns per symbol is
the same at both rates. N is the top parameter ``FFT_POINTS`` (64, 128 or
256), set to 64 after the first synthesis (see Size). The line terminal
instantiates the block four times, once per upstream wavelength. You find the
ports, registers and exact arithmetic in the Vologda-CFO interface, and the
chip-level view in the Vologda-CFO integration notes.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress
     - ``cfo_ingress``
     - clk_adc
     - Registers the west inputs, drops words after a reset until a start word,
       numbers the bursts, writes every cycle into the delay line and counts
       starts and spacing errors.
   * - Head buffer
     - ``cfo_head_buffer``
     - clk_adc
     - Holds the N/8-word head window of X symbols (12 bits each) in
       flip-flops, each word behind a separate clock gate. Written 8 symbols a
       cycle, read 2 a cycle.
   * - Fourth power
     - ``cfo_fourth_power``
     - clk_adc
     - Two lanes. Raises each head symbol to the fourth power and scales it by
       the block exponent of the window.
   * - FFT
     - ``cfo_fft``
     - clk_adc
     - Two-parallel radix-2 multipath delay commutator, log2(N) stages. Fed
       x[n] and x[n + N/2] together, so the first stage needs no delay. Bins
       leave in bit-reversed order, 2 a cycle.
   * - Peak search
     - ``cfo_peak_search``
     - clk_adc
     - Squared magnitude of both bins each cycle and a running maximum with its
       index. Writes the bins into the two bin macros.
   * - Refinement
     - ``cfo_refine``
     - clk_adc
     - Reads the peak bin and its two circular neighbours, interpolates the
       fractional offset with a serial divider and forms the increment.
   * - Delay line
     - ``cfo_delay_line``, ``cfo_delay_ram``
     - clk_adc, clk_dsp
     - Nine two-clock macros, the bank read mux and the read register.
   * - Side ring
     - ``cfo_side_ring``
     - clk_adc, clk_dsp
     - 384 flip-flop entries of valid, start and burst number, written and read
       at the macro addresses.
   * - Read alignment
     - ``cfo_read_align``
     - clk_adc, clk_dsp
     - Write pointer and its Gray synchronizer, read address, alignment and
       slip count.
   * - Burst table
     - ``cfo_burst_table``
     - clk_adc, clk_dsp
     - Four descriptors (tag, increment, status) indexed by burst number.
   * - Phasor generator
     - ``cfo_phasor``
     - clk_dsp
     - Phase accumulator and eight cosine and sine lookups a cycle, one per
       lane, loaded at each start word.
   * - Derotator
     - ``cfo_derotator``
     - clk_dsp
     - Sixteen complex multiplies (8 lanes by 2 polarizations), rounding,
       saturation and the east output registers.
   * - Register file
     - ``cfo_regfile``
     - clk_cfg
     - Register port, control and status registers and their crossings.
   * - Clock controllers
     - ``cfo_clock_controller``
     - clk_adc, clk_dsp
     - One on-chip clock controller per fast domain for at-speed capture.

The head buffer, fourth power, FFT, peak search and refinement form
``cfo_estimator``. Its main clock gate is open from an accepted start word
until 4 cycles after the result has left, and during reset so that the gated
control flip-flops are cleared. The head-buffer word gates run off the
ungated clock and open only in the cycle that writes their word. Macros, clock
gates, clock muxes and synchronizers stand behind wrappers
(``cfo_delay_ram``, ``cfo_bin_ram``, ``cfo_clock_gate``, ``cfo_clock_mux``,
``cfo_sync``, ``cfo_reset_sync``).

Datapath registers have no reset. Control registers use a synchronous reset,
because no ASAP7 scan flip-flop has an asynchronous one. Only the reset
synchronizers and the clock controllers' own flip-flops use asynchronous reset,
and they stay off the scan chains.

The ingress gives each start word a burst number, counting modulo 4 from 1 for
the first start after a reset, and the number travels with the word through the
side ring. At the start word the burst table writes the tag into the descriptor
of that number, with the status pending if the estimator accepts the burst,
fixed (with ``FIXED_INC``) while fixed_enable is 1, and missing otherwise. The
estimator's result is written into a descriptor only for the burst that the
estimator accepted last on it. For this the table counts the accepted bursts in
flight on each descriptor, and a result lands only while its descriptor is
pending with one burst in flight and no start word takes the descriptor in the
same cycle. When the read side reads a start word from the ring, it takes the
descriptor that the stored burst number selects and loads the phasor generator.
A late or missing estimate therefore never moves a tag or an increment to
another burst.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Clock
     - Period
     - Pin
     - Clocks
   * - clk_adc
     - 0.714 ns
     - west, mid edge
     - ingress, estimator, macro write ports, write side of the ring and
       burst table
   * - clk_dsp
     - 0.714 ns
     - east, mid edge
     - macro read ports, read side, phasor generator, derotator
   * - clk_cfg
     - 10 ns
     - south
     - register file
   * - scan_clk
     - 10 ns
     - south
     - every scan flip-flop, in shift mode only

clk_adc and clk_dsp share a reference but have an unknown phase, so they are
asynchronous to each other. clk_cfg is asynchronous to both. The SDC names the
clocks as in the table and uses no clock groups and no generated clocks. Every
crossing is bounded by one destination period with ``set_max_delay``, and its
hold is a false path.

The three modes (func, shift and capture) and the pins that select them are
given in the Vologda-CFO interface, section Test modes. The clock structure
that serves them is described under Clocking below.

Resets
~~~~~~

Each reset pin is asserted asynchronously and released through a two-flop
reset synchronizer (``cfo_reset_sync``) in its own domain. Inside, each domain
sees an active-high synchronous reset.

The clk_adc write side stretches its reset in ``cfo_write_reset``, so that the
ring is cleared only after the read side has stopped:

1. On the first clk_adc edge of the reset, the running level falls.
2. The read side sees the fall through its synchronizer, drops ``dsp_valid``
   and stops using the ring.
3. On the 6th to 9th clk_adc edges after the release, and so at least 6 cycles
   after running fell, the write side clears the valid and start bits of the
   ring and sets every descriptor to missing with tag 0, increment 0 and no
   burst in flight.
4. On the next edge running rises, the write pointer restarts and the ingress
   writes words invalid until a start word arrives.

Clearing after the release, not during the reset, keeps the 6 cycles however
short the reset pulse is. They cover the two-flop synchronizer, its one-cycle
uncertainty and the read side's register. The first west word that the
block takes after the release is given in the Vologda-CFO interface, section
Resets.

The clk_dsp read side stops on a reset of its own domain or on the
synchronized fall of running. It loads its read address on the fourth clk_dsp
edge after rst_dsp_n is released or after running rises, one edge later when a
synchronizer samples late. The address is loaded from the synchronized Gray
write pointer less ``READ_OFFSET`` (see Latency) and then counts freely, since
both clocks share a reference. The read side keeps comparing its address with
the synchronized pointer. A difference of more than one cycle counts a slip in
``DSP_SLIPS`` and realigns. After any reset or alignment ``dsp_valid`` stays low
until a start word is read.

The ring's live flag marks each entry read live once. The read side keeps the
entry after the last one read live (``first_unread``). A realignment after
clk_dsp gained sets the read address up to two entries behind it, and an
address up to half the ring behind ``first_unread`` is read with the live flag
low, so the derotator closes the cut burst and opens none at a start word read
again. A realignment after clk_dsp lost skips entries, and the address runs on
live from there. The derotator's east output registers and its lanes' output
registers take ``send_valid`` gated by the clk_dsp reset, so ``dsp_*`` are 0
from the first edge on which the reset is seen.

rst_cfg_n alone returns the register file to its defaults and then sends the
default controls to both fast domains. A fast reset returns that domain's
control copy to the defaults, and the copy is reloaded from clk_cfg once the
reset ends, for clk_adc once the write side runs again. Both transfers are
ordered by the dirty flag of the control crossing. The Vologda-CFO interface,
section Resets, gives what a burst sees before the reload.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Crossing
     - Direction
     - Scheme
   * - Delay-line macros
     - clk_adc to clk_dsp
     - Two-clock macros, read at pointer distance D
   * - Side ring
     - clk_adc to clk_dsp
     - Flip-flop ring read at the same distance
   * - Write pointer
     - clk_adc to clk_dsp
     - 9-bit Gray code, two-flop synchronizer. The pointer counts c = 64 to 447
       and wraps to 64, with address a = c - 64 and code c xor (c >> 1), so one
       bit changes at the wrap too.
   * - Write side running
     - clk_adc to clk_dsp
     - Level, two-flop synchronizer
   * - Burst table
     - clk_adc to clk_dsp
     - Held descriptors, stable for at least 10 cycles before the read that
       the ring's burst number selects
   * - Controls (``cfo_ctrl_crossing``)
     - clk_cfg to each fast domain
     - Held bus with a four-phase level handshake, idle at both ends in reset,
       dirty flag per domain
   * - Status and counters (``cfo_status_crossing``)
     - each fast domain to clk_cfg
     - Snapshot with a four-phase level handshake, status levels and the fast
       reset state through two-flop synchronizers
   * - Resets
     - pin to each domain
     - Reset synchronizer
   * - test_capture
     - pin to each controller
     - Two-flop synchronizer

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 22 36

   * - Memory
     - Macro
     - Count
     - Clocks
     - Use
   * - Delay line
     - fakeregfile_128x64
     - 9
     - wclk clk_adc, rclk clk_dsp
     - 3 banks of 128 words by 3 slices of 64 bits. Bank = a / 128 and
       word = a mod 128. Only the addressed bank is enabled.
   * - Bins
     - fakeregfile_64x64
     - 2
     - both ports on the estimator's gated clk_adc
     - Bins 0 to N/2 - 1 in one macro and N/2 to N - 1 in the other. One bin a
       word (re in [15:0], im in [31:16]) up to 128 points, two bins a word
       through the write mask at 256. The bins are read after the last write,
       so a read never meets a write to the same word.

Both macros have a single typical timing view with 218 ps access, so sign-off
derates them by 10%. Their inputs need 50 ps of hold at every corner. Their
shipped Verilog models have the wrong ports, so the project keeps its own in
``macros/``. A write takes effect at the rising ``wclk`` while ``wen_in`` is 1
as mem = (mem and not wmask) or (wdata and wmask), and a read updates
``rdata_out`` at the rising ``rclk`` while ``ren_in`` is 1 and holds it
otherwise. The bin macro's model stops a simulation with an error when one
clock edge reads and writes the same word. Their Liberty files carry
placeholder power, which sign-off removes (see Power).

Pipeline and budgets
--------------------

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Latency part
     - clk_dsp cycles
   * - Ingress register and macro write
     - 2
   * - Pointer distance D (read address trails write address)
     - 378
   * - Macro read, bank mux register, transport register
     - 3
   * - Phasor lookup, complex multiply and rounding
     - 6
   * - East output register
     - 1
   * - Total
     - 390

The read side sets D through ``READ_OFFSET``, 376. The word that clk_adc edge
A0 samples at the ingress is written on edge A1 to address a, and after edge
Ak the write pointer holds a + k. That value passes the two synchronizer
flip-flops and the binary register on the next three clk_dsp edges, and the
load on the fourth sets the read address to a + k - 376. Counting on, the read
address reaches a on the 380th clk_dsp edge after A0, which is 2 + D, and the
word leaves on the 390th. When a synchronizer flip-flop samples the pointer
late, the load and every read after it come one edge later, and the latency is
391. It then stays fixed until the next alignment while clk_dsp keeps its
phase to clk_adc, so it is the same for every burst to within one cycle. The
latency while the phase drifts is given in the Vologda-CFO interface, section
Slips.

Pointer distance
~~~~~~~~~~~~~~~~

The macro reads an entry on the clk_dsp edge after the read address reaches it.
The next write to that entry comes on edge A385, so the read precedes it by 4
to 5 cycles, or 3 to 4 after a late synchronizer sample, depending on the
clk_dsp phase. At least 3 cycles (2.14 ns) therefore separate the read of an
entry from its next write. The side ring is read at the same address and shares
the margin. D is as large as this margin and the latency limit allow, because
every cycle of it is time for the estimator.

Head window and estimator budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head window is N/8 cycles from the start word (Vologda-CFO interface,
section Head window), so it is complete at a fixed time whatever gaps it holds.
The read side takes a burst's descriptor when it reads the start word, about
380 cycles after the start word entered, and the descriptor must be stable by
then with the margin given under Crossings. The estimator's fixed latency from
the accepted start word to its result, ``EST_LATENCY``, is therefore bounded at
360 cycles at every N, which leaves room for the ingress and burst-table
registers.

The steps below are the RTL's latency parameters, counted in clk_adc cycles
from the accepted start word. The estimator's unit bench
(``tests/unit/estimator/run.py``) prints ``EST_LATENCY`` and checks every
result against it, and it gave the same figures at all three lengths.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step done
     - N = 64
     - N = 128
     - N = 256
   * - Feed of the head buffer starts, max(N/8 - 5, N/16 + 1)
     - 5
     - 11
     - 27
   * - Fourth power and scaling, 6 cycles
     - 11
     - 17
     - 33
   * - FFT, first bins out, log2(N) + N/2 - 1 cycles
     - 48
     - 87
     - 168
   * - Peak search, peak found, N/2 + 4 cycles
     - 84
     - 155
     - 300
   * - Refinement, 3 bin reads and the divider, 17 + F cycles
     - 113
     - 183
     - 327
   * - Result register, ``EST_LATENCY``
     - 114
     - 184
     - 328
   * - Slack to the 360-cycle bound
     - 246
     - 176
     - 32
   * - Feed ends and the head buffer is free, feed start + N/2 - 1
     - 36
     - 74
     - 154
   * - First bin write of the next accepted burst, ``ACCEPT_SPACING`` + first
       bins out
     - 128
     - 215
     - 360

In all, ``EST_LATENCY`` = max(N/8 - 5, N/16 + 1) + N + 45. The feed starts once
word N/16, which holds symbol N/2, is stored, and late enough that the block
exponent of the whole window is final when the first fourth power reaches the
scaling stage.

``ACCEPT_SPACING`` (Vologda-CFO interface, section Controls and estimate
status) is set so that a newly accepted burst never disturbs the one before it.
It comes after the previous feed has emptied the head buffer. The new burst's
first bin write comes after the previous refinement has read its three bins,
which it does in the first cycles after the peak is found, and after the
previous result has been formed from the peak registers. Up to two bursts are
in flight at every N, and the estimator keeps the burst number, valid-word
count and exponent of each. ``ACCEPT_SPACING`` is also below 256, so every
start at a legal spacing is accepted. At N = 256 the slack in the table is all
you can add to the estimator's pipeline.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Sizes set by N
     - N = 64
     - N = 128
     - N = 256
   * - FFT stages
     - 6
     - 7
     - 8
   * - Bin spacing, turn per symbol (1/(4N))
     - 1/256
     - 1/512
     - 1/1024
   * - Bin spacing at 11.2 GBd
     - 43.8 MHz
     - 21.9 MHz
     - 10.9 MHz
   * - Bin spacing at 10 GBd
     - 39.1 MHz
     - 19.5 MHz
     - 9.8 MHz
   * - Bins a bin-macro word
     - 1
     - 1
     - 2

Phase increment
~~~~~~~~~~~~~~~

The increment is an 18-bit signed fraction of a turn per symbol with 20
fraction bits, so its step is 2^-20 turn per symbol (10.7 kHz at 11.2 GBd and
9.5 kHz at 10 GBd). The FFT of the fourth power spans one turn per symbol,
which is a quarter turn of the offset itself, so bin k with fractional offset
d (in units of 2^-F bin, with F from the Vologda-CFO interface, section
Arithmetic) gives
(k + d 2^-F) / (4N) turns per symbol. Since 4N 2^F = 2^20 at every N, the
increment is simply k 2^F + d. Wrapped to 18 bits, it covers -1/8 up to +1/8
turn per symbol (plus or minus 1.4 GHz at 11.2 GBd and 1.25 GHz at 10 GBd),
the range of the method itself.

The divider truncates d toward zero, so the increment is short of the
interpolated value by less than one step. The phase accumulator wraps exactly,
so that error grows only linearly with the symbol index. Over the 2,048
symbols of the shortest legal burst it stays below 2^-9 turn. The phasor
takes the phase rounded to 10 bits (within 2^-11 turn) and has an amplitude of
128.

Read path
~~~~~~~~~

The plan expected the 192-bit read bus to be the tightest clk_dsp path. At SS
the macro access is
218 ps plus the 10% derate, which leaves about 424 ps of the 714 ps period,
after the 24 ps setup uncertainty and a flip-flop setup time, for the wire
and the 3:1 bank mux to the bank mux register. The mux and register of each
slice therefore stand next to the pins of its three banks (see Floorplan). In
the routed design of release 1.0 the tightest clk_dsp paths are the
derotator's multiplies instead, and the macro read paths keep far more slack
(runs/2026-12-22_worst_paths.rst).

Size
----

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 12 20

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - fakeregfile_128x64
     - 8.36 by 33.6
     - 280.9
     - 9
     - 2,528.1
   * - fakeregfile_64x64
     - 8.36 by 28.0
     - 234.1
     - 2
     - 468.2
   * - All macros
     -
     -
     - 11
     - 2,996.2

The first synthesis (commit 3383804, runs/2026-12-22_first_synthesis.rst)
built the block at each FFT length, at release 1.0's period of 800 ps and the
SS corner, with LVT, RVT and SLVT cells and with every register kept, before
scan replacement, port buffers, clock trees and hold repair. It gave these
figures.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - FFT_POINTS
     - Cells
     - Registers
     - Cell area with macros (um2)
   * - 64
     - 57,649
     - 11,293
     - 11,285
   * - 128
     - 66,735
     - 14,422
     - 12,797
   * - 256
     - 81,034
     - 20,401
     - 15,221

Instances are counted in the routed netlist as standard cells and macros,
without tap, fill and decap cells, so clock and hold buffers count. The
requirements give about 52,000 instances, an estimate made before any
synthesis. Every length already exceeds it before scan, clock trees and hold
repair, which only add cells. ``FFT_POINTS`` is therefore set to 64, the
shortest length and the one whose routed count comes nearest the estimate, and
it is the top's default.

The first synthesis at 64 points sets the planned size, which replaces the
estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Planned size, 64 points
     - Instances
     - Source
   * - Synthesized netlist
     - about 58,000
     - first synthesis, commit 3383804 (57,649 cells)
   * - Routed netlist
     - about 64,000
     - the synthesized count and about 6,300 cells of timing and hold repair,
       ties, port buffers and clock trees
   * - Estimate before synthesis
     - about 52,000
     - the requirements

``make measure`` prints the routed count beside the planned 64,000 and fails
when it lies more than 5% away. The limits' ``cells`` figure (104,000) was set
at twice the estimate, because synthesis settings alone move the count by
half. Sign-off's size check takes it as its planned count and passes a
synthesized netlist of up to 1.5 times that, so it guards only against runaway
growth, and it is not the planned size. runs/2026-12-22_instance_count.rst records three
attempts to bring the routed count nearer the estimate and what limits it.

The core is sized at 54% utilization from the cell area after scan
replacement, macros included. A scan flip-flop is 0.073 um2 larger than the
plain one it replaces. Counting all registers of the 64-point synthesis as
scan flip-flops gives::

    core area = (11,285 um2 + 11,293 x 0.073 um2) / 0.54
              = 12,109 um2 / 0.54
              = 22,425 um2

At 2:1 that is about 212 by 106 um. The flow sizes the core in the same way
from the netlist after scan replacement, with the taps counted, and the first
placement (runs/2026-12-22_first_placement.rst) gave these results.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Placed design, 64 points
     - Result
   * - Core
     - 211.79 by 108.00 um
   * - Utilization at global placement (cells, taps and macros)
     - 54.9%
   * - Instances, taps aside
     - 61,555 standard cells and 11 macros

The placer's repair, the port buffers and the scan_en tree account for the 0.9
points above 54%.

The routed design of release 1.0 holds 64,189 instances, 11 of them macros,
with 56.2% of the core filled by cells, taps and macros (sign-off's placement
figures, runs/2026-12-22_release.rst). Release 1.1 holds 61,680 instances and
9,589.1 um2 of standard cells in the same outline, at 55.5% (runs/2026-12-23_release_1_1.rst). The outline that the floorplan gives at
54% joined the limits at RTL freeze as a goal of at most 24,300 um2 of die
area:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Size (um)
     - Area (um2)
   * - Die
     - 216.108 by 112.320
     - 24,273
   * - Core
     - 211.788 by 108.000
     - 22,873

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit efcbf39, after the whole sign-off run on the
routed design called for no change to it. A later change to rtl/ needs a
reason from a report, a review or a failing test.

Floorplan
---------

The outline is about 2:1, long from west to east, and the units follow the
data from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Region
     - Contents
   * - West
     - The ingress along the west pins, then the head buffer, fourth power and
       FFT stages in data-flow order. The two bin macros stand against the north
       edge above the peak search and refinement.
   * - Middle
     - The delay line. Five macros stand against the north edge and four
       against the south edge. The bank mux and read register of every slice,
       the side ring and the pointer logic sit in the band between the rows.
   * - East
     - The read alignment, burst table and phasor generator, then eight
       derotator lanes stacked from lane 0 in the north to lane 7 in the south.

Macros keep R0 or MY, since their pins are M4 shapes on one vertical edge (the
west edge in R0). They stand flush with the core edge, because short rows
beside a macro get no taps. Each 64-bit slice keeps its three banks around one
vertical pin channel. The macros west of a channel are MY and those east of it
R0, so every macro faces the channel with its pins and a channel serves the
macros on both sides. Going west to east, the slices have two banks in the
north row and one in the south, then one north and two south, then two north
and one south, which gives five and four. A pin channel narrower than 14 um
gets a placement blockage, since its rows would have no taps. Each slice's
3:1 mux and read register stand in the band below its channel, within about
30 um of its banks' pins. The bin macros form one such pair around their own
channel.

Each derotator lane holds its phase adder, its phasor lookup and its X and Y
multipliers, so a phasor drives two nearby multipliers. Only the base phase and
the increment are broadcast, through one register stage per lane.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Pins
     - Order
   * - West
     - ``clk_adc``, ``rst_adc_n``, ``adc_valid``, ``adc_start``, ``adc_tag``,
       ``adc_data``
     - Data by lane from lane 0 in the north to lane 7 in the south, X and Y
       of a lane together. The clock, reset, valid, start and tag pins in the
       middle of the edge.
   * - East
     - ``clk_dsp``, ``rst_dsp_n``, ``dsp_valid``, ``dsp_start``, ``dsp_tag``,
       ``dsp_data``
     - As on the west edge, matching the lane order of the derotator
   * - South
     - Register port and test pins
     - West of the delay line

The floorplan, macro placement and pin placement are scripts that find the
objects by query.

Power
-----

Grid
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - along the rows
     - 0.018
     - rows
     - Standard-cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Straps joining the rails. Over each macro a denser set at a 2.16 um
       pitch crosses and straps its horizontal M4 supply stripes.
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps joining the M5 straps to the M7 mesh
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Mesh, kept narrow because M7 also routes signals and the clock
       trunks. The straps cover about a tenth of its area.
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - Mesh, below the kit's 2 um maximum width
   * - M9
     - vertical
     - 1.6
     - 7.2
     - Mesh and the feed straps under the bump pads

Signals route on M1 to M7. The pitch in the table is that of one rail, and
the other rail's strap runs beside each one at the spacing set in the
power-grid script (``flow/pdn.tcl``). The widths are those of the first grid,
and only the M9 pitch has changed since, because the feed model sets it.

Each feed is modelled as the M9 straps of its rail under a 16 um bump pad
(Vologda-CFO integration notes, section Power). A pad covers two whole 1.6 um
straps of its rail wherever it falls when the pitch is at most
(16 - 1.6) / 2 = 7.2 um, so the M9 straps of the two rails alternate every
3.6 um. Only a pad that overhangs the block's edge can cover fewer, because
the straps end inside the block. The first grid had M9 at a 10.8 um pitch,
where 20 of the 27 pads over the block covered fewer than two whole straps of
their rail (runs/2026-12-22_power_placed_estimate.rst).

Static IR drop
~~~~~~~~~~~~~~

The static drop must stay within 3% of each rail, which is 21 mV at the
0.7 V typical supply. The block is one level, so the whole 3% is its own, and
the drop in the bumps and package above it belongs to the chip.

The plan estimates 45 to 65 mW of logic at 1.25 GHz, and at that rate the
macros add 24.5 mW (see Macro power). Over the core derived under Size that is
3.1 to 4.0 W/mm2, and more in the band of delay-line macros, which draw about
8.9 W/mm2 over their own area. The estimator is clock-gated between bursts,
and sign-off takes its power figure from the workload run, so the gating is
counted.

Each rail's pads stand on a 40 um pitch, so a feed serves 1,600 um2, which at
4.0 W/mm2 is about 6.4 mW, or 9.1 mA at 0.7 V. The grid may therefore have
about 2.3 ohm between a feed and the farthest cell it serves. One feed point
per bump read about 4% in the plan review, which is why the straps under the
whole pad count as the feed.

The drop was estimated on the placed design (``make power-estimate``) at the
typical corner, fed from the M9 straps under each pad, with the macros at
their estimates and one switching activity on every input and register
output. Before the clock tree is built, one clock mux or clock gate drives
each register clock net, so the estimate moves that net's switching power to
its registers, where the tree's last buffers will stand. An activity of 0.4
puts the logic at the upper end of the planned range, and the grid is judged
there. These figures come from power runs 1 and 2 of release 1.0, at 1.25 GHz
(runs/2026-12-22_power_placed_estimate.rst and
runs/2026-12-22_power_m9_pitch.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - M9 pitch, activity
     - Logic (mW)
     - VDD drop
     - VSS drop
   * - 10.8 um, 0.1
     - 30.5
     - 0.57%
     - 1.08%
   * - 10.8 um, 0.4
     - 63.2
     - 1.03%
     - 1.43%
   * - 7.2 um, 0.1
     - 30.5
     - 0.50%
     - 1.01%
   * - 7.2 um, 0.4
     - 63.2
     - 0.93%
     - 1.26%

The worst VSS drop lies at the south edge among the south row of delay-line
macros, about 30 um from the nearest VSS pad. The worst VDD drop lies in the
side ring, in the band between the macro rows, where registers stand at about
1.7 times the block's average density. With every M9 strap fed as a source the
worst drop was still 0.76% on VDD and 0.75% on VSS, so about 5 mV of the worst
9 mV arise below M9, in the rails and the M5 to M7 straps. Every estimate stays
well below the 2.5% that was set as the point to widen the straps, so the
widths of the first grid stand.

The feed points generated for sign-off put one VDD pad at the centre of the
die. Seven other positions of the array, moved from there by up to 30 um, gave
between 0.98% and 1.23% on the worse rail at an activity of 0.4, so the
centred array is the worst of those tried and is the one kept.

The 1.7 points left below the limit cover what the placed estimate leaves out:
the clock tree, the hold and repair buffers, the routed wiring and the
workload's own activity, which is higher in some units than in others. As a
cross-check, a routed trial database from the routing work, with this grid and
a clock tree, read 0.97% on VDD and 1.30% on VSS at the same activity (power
run 2). All these figures are estimates.

The drop that counts is that of sign-off's ir check on the routed design with
the workload's activity. For release 1.1 it read 1.10% (7.7 mV) on VDD, at
the clk_dsp tree's root buffer at (161.8, 58.6) um, and 1.15% (8.0 mV) on VSS,
at a repair buffer at (136.2, 21.6) um, so 1.85 points of the limit are left
(runs/2026-12-23_release_1_1.rst). Release 1.0 read 1.02% and 1.24%. Like
every figure above, these rest on the macro power estimates. In release 1.1,
sign-off's power check read 52.3 mW on the workload run at the typical corner,
of which 24.7 mW are the macros and 27.7 mW the logic, so the logic draws less
than half the 63.2 mW at which the grid was judged.

Macro power
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Each (mW)
     - Count
     - Total (mW)
   * - fakeregfile_128x64
     - 2.8
     - 9
     - 25.2
   * - fakeregfile_64x64
     - 1.12
     - 2
     - 2.24
   * - All macros
     -
     - 11
     - 27.44

The macros have no characterized power, so these are estimates. The
requirements give 2.5 and 1.0 mW a macro at 1.25 GHz (24.5 mW in all), and the
1.4 GHz grade scales them by 1.4/1.25 for its access rate. The macros' Liberty
files carry a placeholder energy on every clock edge, which would count each
delay-line macro at about 7.7 mW at 1.4 GHz (6.9 mW at 1.25 GHz) on top of the
estimate. Sign-off therefore reads a run-time copy of each macro Liberty with
the power groups removed, with the timing left as it is, and the estimates
above stand alone. The copies are written by ``scripts/macro_liberty.py``
(``make macro-libs``), which fails on a file that has no power group to
remove.

Clocking
--------

Each fast domain has a clock controller, ``cfo_clock_controller``, placed near
its domain's centroid. The controller's clock gate (an ICG cell) passes the
fast clock while its enable, ``not test_mode or pulse_enable``, is 1. A clock
mux (an AO22 cell) after the gate selects ``scan_clk`` while
``test_mode and scan_en`` is 1. In capture, ``test_capture`` passes a two-flop
synchronizer on the fast clock, and its rising edge opens the gate for exactly
two fast cycles. The controller's flip-flops are reset asynchronously by the
domain's reset pin and are not scanned. clk_cfg has a plain clock mux that
selects ``scan_clk`` under the same condition.

The controller's clock gate has its test enable tied low. In shift the mux
bypasses the gate anyway, and a gate held open by ``scan_en`` would pass a fast
pulse, possibly a runt, while the mux switches from shift back to capture.

The kit cells are instantiated only inside the wrappers (ICGx4_ASAP7_75t_R and
AO22x2_ASAP7_75t_R), and the flow swaps the controller and clock-tree cells to
SLVT.

Each fast tree is built from its controller's output, with a trunk on M7. The
macro clock pins join their register trees. ``wclk`` of the delay line is on
the clk_adc tree, ``rclk`` on the clk_dsp tree, and both ports of the bin
macros on the estimator's gated branch of clk_adc.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock budget at SS
     - Budget
     - clk_adc
     - clk_dsp
   * - Pin, its wire and the controller (gate and mux)
     - 90 ps
     - 70 to 84 ps
     - 66 to 80 ps
   * - Tree from the controller to the registers
     - 250 ps
     - 177 to 203 ps
     - 119 to 138 ps
   * - Insertion delay from the pin (limit 350 ps), release 1.1
     - 340 ps
     - 323.5 ps (290.5 ps at the registers)
     - 233.4 ps
   * - Register skew within the domain (limit), release 1.1
     - 80 ps
     - 31.3 ps (36.7 ps at FF)
     - 30.6 ps (31.2 ps at FF)

In release 1.1 the latest clk_adc clock pin is the write clock of the
delay-line macro of slice 1, bank 0, which the flow hangs on a second-level
net 109 um away, because no leaf net near the north macro row arrives 20 ps
before its target. That pin is 33 ps later than the latest register and 3.5
ps over the 320 ps that release 1.1 aims at (section Macro hold). In release
1.0 the figures were 299.9 and 238.6 ps of insertion delay and 32.0 and 42.4
ps of skew.

The AO22 mux alone is about 50 ps, so the controller part is met only with
SLVT cells and the strongest clock gate. The flow also hangs each
controller's gate on the pin buffer's net, ahead of the buffers that clock the
controller's own flip-flops, and drives each tree from a buffer beside its
mux, so that the mux never drives a long branch. Before that, the tree builder
hung the estimator's gate straight on the clk_adc mux, which then drove 61 um
of wire, and the clk_adc controller took 97 to 114 ps. The controller and tree
figures come from the clock-controller run c4 of release 1.0
(runs/2026-12-22_worst_paths.rst) and were not measured again for 1.1. The
insertion delay and skew come from ``make measure`` on the clock-tree layout
of release 1.1 (runs/2026-12-23_release_1_1.rst), at SS and FF with the
derates off. The skew that sign-off and ``make measure`` judge against the 80
ps limit is that of the register clock pins alone. The macro clock pins are
clocked early on purpose (section Macro hold) and are measured apart, not
judged. Counted with them, release 1.3's routed clk_adc at SS spans 201.3 to
271.7 ps, 70.4 ps.

Gated groups
~~~~~~~~~~~~

Registers that hold their value in most cycles sit behind clock gates of their
own, one gate for each group below. A group's gate is open in every cycle in
which any of its registers may load, and during the reset or clear that
initializes it. A register keeps its own load condition behind the gate, so it
loads exactly as it would on the free clock, and a gate that opens in a cycle
where nothing of its group loads costs power but never changes a value.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 54

   * - Group
     - Gates
     - Flip-flops
     - Gate open while
   * - Side ring flags, 8 words of a bank a gate (``cfo_side_ring``)
     - 48
     - 1,536
     - ``clear``, or a write to the bank whose word address bits [6:3] select
       the group
   * - Burst table descriptors (``cfo_burst_table``)
     - 1
     - 120
     - ``clear``, or any registered start or result event
   * - Burst table completion registers, ``LAST_EST``, ``LAST_PEAK``
       and ``ADC_MISSING``
     - 1
     - 62 (63 from release 1.2, with ``LAST_PEAK`` bit 18)
     - ``rst``, or any registered start or result event
   * - Ingress counters ``ADC_BURSTS`` and ``ADC_SPACING``
     - 1
     - 32
     - ``rst``, or a start word
   * - Phasor lane copies of the step, ``lane_step`` (``cfo_phasor``, from
       release 1.3.1)
     - 1
     - 126
     - ``rst``, or the cycle after a start word (``step_loaded``)
   * - Derotator tag stages, ``tag_stages`` (``cfo_derotator``, from release
       1.3.1)
     - 1
     - 40
     - ``rst``, a start word, or a start word in ``start_stages[3:0]``

The first four groups are on clk_adc. A trial in release 1.1 that also gated
``DSP_BURSTS``, ``DSP_SLIPS`` and the phasor step on clk_dsp (50 flip-flops,
about 0.07 mW) led the tree builder to balance the whole clk_dsp tree against
those three gates, which took its buffers from about 60 to between 110 and 140
and its insertion delay from 240 to 272 ps, for about 0.8 mW more clock power
(runs/2026-12-23_release_1_1.rst). Release 1.3.1 gates the two clk_dsp groups
of the table, because sign-off's power table by register group showed them
clocked in every cycle while they hold (0.195 and 0.062 mW in release 1.3).
With the tree's skew bound at 50 ps, the clk_dsp tree of release 1.3.1 has 91
buffers against 93 in release 1.3 (section Release 1.3.1: power recovery).

The two clk_dsp groups have no load condition of their own behind the gate.
``lane_step`` copies ``phase_step``, which changes only at a start word, so the
copy loads in the cycle after a start and otherwise already holds the value
that the free clock would load. Stages 1 to 4 of ``tag_stages`` shift the tag
of stage 0, which changes only at a start word, and the gate stays open until
that tag has reached stage 4. Ahead of the first start word after power-up,
stages 1 to 4 can keep values that the free clock would have shifted, but no
word is sent then, so ``dsp_tag`` is the same. ``make gate-proof`` proves both
units equal to release 1.3's in every output, and in every register but those
stages, which it compares through that rule.

The four descriptors share one gate, because sign-off's register check reads an
array that is written on several clocks as a memory, which it cannot map.
For the same reason the ring's burst numbers are a packed array of 128 two-bit
entries in each bank.

The ring writes one word every clk_adc cycle while the write side runs, so
exactly one of its 48 gates is open in such a cycle, and each group is clocked
in 8 of the 384 cycles of a turn of the ring. In the 1.0 layout these
flip-flops took about 2.4 mW of clock-pin power under the workload and 0.9 pF of
clock-tree load, against about 0.86 uW and 2.2 fF for each gate.

Every gated group uses ``cfo_clock_gate`` with ``scan_en`` on its test enable,
as the estimator's gates do. Shift therefore clocks every gated flip-flop, and
capture passes a controller pulse to a group only where its enable is 1 in
that cycle, as a register with a load enable would take it.

The flags of a ring group are read on clk_dsp at the pointer distance while
another word of the same group is written. The flip-flops of the word being
read are clocked with their own value on their D pin, so their outputs do not
change, exactly as on the free clock.

A gate's enable is timed to the gate's clock pin, which is clocked earlier
than the group's flip-flops by the gate's own delay. Each enable is decoded
from registers of the same domain in at most three levels of logic. The
derotator's takes the start word as the AND of three ring registers. The tree
builder places each gate where the balance of its branch needs it, which can
be two cells below the clock mux, and balances the gated flip-flops with the
rest, so the insertion delay and skew limits of section Clocking include the
gated branches.

Macro hold
~~~~~~~~~~

About 800 macro inputs switch (720 on the delay line, the rest on the bin
macros, more at N = 256 where the bin write mask toggles), and each needs 50 ps
of hold plus the 8 ps hold uncertainty. Covered by delay cells alone, that
would take about 4,400 cells, as the plan review found. The macro clock pins
therefore sit on early taps of their register trees, so that they are clocked
before the flip-flops that launch their inputs. A hold check at a macro input
passes when

::

    clock offset + clock-to-output + wire delay >= 58 ps   (at the fast corner)

and delay cells make up only what the offset leaves. The skew limit of 80 ps
is judged on the register clock pins alone, so the offset is not counted
against it (section Clocking gives the span with the macro pins). The later
launching flip-flops must stay inside the insertion cap. The early macro clock also helps the read path, because the
read data leaves the macro earlier, and it costs the macro inputs the same
amount of setup time, which they have to spare as they come straight from
registers.

Test
----

Scan replaces every functional flip-flop except the first stages of the
synchronizers, the reset synchronizers and the clock controllers' flip-flops.
Every clock gate takes ``scan_en`` on its test enable, the estimator's main gate
and its head-buffer word gates among them. The one exception is the clock
controllers' gate, whose test enable is tied low (see Clocking).

Each chain stays within one clock domain and holds at most about 400
flip-flops. The flow shares the K chains of the top's ``SCAN_CHAINS``
(Vologda-CFO interface, section Ports) between the domains by flip-flop count
and stitches them by location after global placement. Once the clock tree
stands, each domain's chains are stitched again leaf by leaf with the same
lengths, so that a shift link stays on one leaf buffer where it can (97% of
the links in release 1.1) and is less often skewed against its hold. In the first placement
(runs/2026-12-22_first_placement.rst) 11,250 scan flip-flops form 28 chains on
clk_adc (281 or 282 flip-flops), 11 on clk_dsp (288 or 289) and one on clk_cfg
(180), so a shift through the longest chain takes 2.9 us at 100 MHz.

In capture each fast domain gets the two pulses of its own controller, and
clk_cfg gets one pulse from the tester. The tester keeps clk_cfg low whenever
``scan_en`` changes and gives exactly one clk_cfg pulse per capture request, so
no register-file flip-flop sees a runt or an extra pulse. The full tester
protocol is in the Vologda-CFO interface, section Tester protocol.

Three checks cover the test modes. The capture-pulse check (``make pulses``)
watches clk_cfg beside the fast clocks. It runs on the RTL in CI, and
``make signoff`` runs it again on the routed netlist in zero delay. The testbench's test_modes run gives one
capture and one shift under the tester protocol and checks their effects at
the register port. The scan shift check (``make scan-shift``) shifts a
sequence through every chain of the placed netlist in CI and of the routed
netlist in ``make signoff``.

Verification
------------

The reference model in ``model/`` follows the Vologda-CFO interface, section
Arithmetic, bit for bit and generates the testbench's vectors. The top-level
testbench (``tb/vologda_cfo_tb.sv``) checks every east word against the
model's output, every clk_dsp cycle, and works the register port and the three
resets. It has twelve runs: workload, gaps, edges, reset_adc, reset_dsp,
reset_cfg, regs, phase_a, phase_b, slip, test_modes and reuse. The workload run
prints the figures that the limits judge. You run each check below with
``make`` and its target, and ``make ci`` runs those marked CI.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Target
     - CI
     - What it checks
   * - ``model-test``
     - yes
     - Model self-test, and the vectors and RTL tables equal to their
       generators
   * - ``unit``
     - yes
     - Unit testbenches of the estimator, the datapath and the control logic.
       The datapath's whole-block bench also sweeps slips forward and backward
       against the read of a start word and pulls rst_dsp_n at ten points of
       a cycle while a burst leaves, at 714 ps, with a burst monitor: each
       start word leaves once, a burst leaves a prefix of itself and never
       resumes, nothing leaves in reset, and ``DSP_BURSTS`` counts what left
   * - ``function``
     - yes
     - Sign-off's lock, design and bench groups, which run the testbench on the
       RTL
   * - ``mutants``, ``coverage``
     - yes
     - Sign-off's mutant and coverage checks on the RTL
   * - ``xcheck``
     - yes
     - Four-state simulation with resets in mid-burst, in which no control
       output may be unknown after reset
   * - ``pulses``
     - yes
     - Two full pulses from each controller and one clk_cfg pulse per capture
       request, with no runt pulse
   * - ``check-floorplan``
     - yes
     - Outline, utilization at global placement, macro rows, orientation and
       channels, keep-outs, pin sides and lanes, routing layers and scan chains
       of the placed design
   * - ``place-checks``
     - yes
     - Constraints that match every name and leave no endpoint unconstrained,
       legal placement, both supplies connected, and placed setup slack of at
       least -40 ps in func and capture, with wires estimated as placement
       estimates them
   * - ``early``
     - yes
     - Sign-off's early run on the placed design (constraints, exceptions and
       taps)
   * - ``equiv``
     - yes
     - Equivalence of the placed netlist with the RTL in func mode
   * - ``scan-shift``
     - yes
     - Scan shift through every chain of the placed netlist
   * - ``measure``
     - no
     - Utilization at global placement, SLVT share and instance count, and on
       a clock-tree layout the insertion delay and skew
   * - ``power-sources``
     - no
     - Sign-off's feed points from the M9 straps, refused when a pad that lies
       wholly over the block covers fewer than two whole straps of its rail
   * - ``power-estimate``
     - no
     - Static drop estimate on the placed design (see Power)
   * - ``refine-mutants``
     - no
     - Proof that mutants 94 and 103 of the refinement change no output of
       ``cfo_refine`` (``make signoff`` runs it)
   * - ``eco-proof``
     - no
     - Proof of the peak search, burst table, register file, estimator and top
       at a peak-share ratio of 0 against release 1.1, with the phasor and
       derotator cut at their pins at the top (``make signoff`` runs it)
   * - ``gate-proof``
     - no
     - Proof of the phasor and derotator with their gated groups against
       release 1.3, for any value of their reset and scan enable after a first
       reset (``make signoff`` runs it)
   * - ``checks-bad``
     - yes
     - Each of the project's own checks fails on a bad input

Open items of the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of release 1.1, sign-off's mutant check catches 30 of 30 mutants in
all modules and 16 of 20 in the control logic, after its own proof has set
aside the gate-enable mutants that change no output
(runs/2026-12-23_release_1_1.rst). Mutants 95 and 106 of that draw are 94 and
103 of release 1.0's. Each loads a refinement register (``b_re`` or
``denominator_zero``) in every cycle instead of at its step, and
``make refine-mutants`` proves that neither changes an output of
``cfo_refine``, so no test can catch them. Mutants 91 and 110 load one flag of
a ring word when another word of its group is written. The testbench writes
the ring in address order, so the next word overwrites the flag with an equal
value, and the testbench cannot see them. The datapath unit bench writes
single words and reads back the rest of their group, and ``make
ring-mutants`` shows it failing on both. Release 1.0's mutant 105, which read
bin macro B while the refinement was idle, is caught by the bin macro model's
check of a read that meets a write.

Release 1.2: peak-share test
----------------------------

Release 1.2 adds the peak-share test of the Vologda-CFO interface (sections
Arithmetic and Peak-share test) and the register ``PEAK_SHARE`` at 0x34. It is
made as a functional ECO on release 1.1's routed database, whose outline,
pins, macro places, placement and clock tree chip integration already holds.

Function
~~~~~~~~

The ratio r is written on clk_cfg into ``PEAK_SHARE`` and joins the clk_adc
control copy, which grows from 20 to 24 bits. The copy loads all its bits on
one clk_adc edge, so a burst sees one value of r whole. The estimator takes r
into ``accept_ratio`` with the start word that it accepts. The peak search
copies it into ``frame_ratio`` at the first bin of the frame. At N = 64 the
first bin comes 51 cycles after the accepted start and the next start can be
accepted only 80 cycles after it (128 against 90 at N = 128, 192 against 171
at N = 256), so the copy always belongs to the frame's own burst.

While the frame passes, the frame power is summed in carry-save form, in
``frame_sum`` and ``frame_carry``, so that each cycle adds both bin powers
(``power_a`` and ``power_b``) through two full-adder levels with no carry
chain. The sum is exact in 29 bits at every N (Vologda-CFO interface,
section Arithmetic, step 5). From the cycle after the last bins both halves
shift out two bits a cycle, which leaves them 0 for the next frame, so no
first bin has to clear them. A serial adder joins the two halves into S two
bits a cycle, and the carry out of the top bit, an artefact of the carry-save
form, is masked.

The product r S and its comparison with 16 P[k] run two bits a step, lowest
first, in a pipeline of three stages. The first reads S. The second forms the
two product digits, each the sum of the four ratio bits against the sum bit
and the three bits before it. The third adds the carry, which is at most 3,
and updates the comparison bit ``share_low``, so that after 17 steps it
holds 16 P[k] < r S. The peak power is read two bits a step through a
multiplexer, because its register stays as it is, and it enters at product
bit 4.

The test starts one cycle after the last bins reach the power stage and ends
20 cycles after it. At N = 64 the refinement's result comes 31 cycles after
that point (29 at N = 256), so ``share_low`` is final when the result
register loads. It then holds until the next frame ends.
A weak peak sets the result's status to missing and sets ``res_share_low``. The
burst table already writes increment 0 for every result that is not
estimated, so the estimator's increment register keeps its 1.1 cone. The bit
travels through ``result_peak`` into ``last_peak`` bit 18 and into the
snapshot of ``LAST_PEAK``.

With r = 0 the product is 0 and no comparison bit can be set, so every
register of release 1.1 behaves as before and the new ones hold values that no
output shows.

Timing
~~~~~~

A first form of the test summed S in one three-operand addition of 38 bits a
cycle and compared r S in one step. Synthesis gave the addition about 770 ps
of the 800 ps period with ideal wires, and on the placed ECO it missed by
about 330 ps at SS, because the start cells that launch it are held and cannot
be sized. The carry-save sum and the three-stage test replaced it. Their
paths are two full-adder levels and a few gates a stage.

ECO
~~~

The RTL, bench and scripts of release 1.1 stay as they are, and ``make``
rebuilds its routed database. The patches in ``eco/`` (RTL, model and the
peak-share bench) are applied to a copy of the sources, and the stage runs on
that database.

1. The patched RTL is synthesized with the release's script and constraints.
2. ``scripts/eco_cones.py`` names the registers whose cones change: the 108 new
   registers, and the 8 registers of release 1.1 that ``eco/changed_registers.txt``
   lists (``res_status``, ``cfg_rdata[3:0]``, the control copy's ``dirty_reg``
   and the snapshot's bit 18). A random simulation of both netlists must find no
   other endpoint that changes. The cones of these registers are copied from
   the patched netlist, back to register outputs, ports and macro outputs,
   whose nets are taken from the database by the registers' names (593 gates).
   The 25 gates that the replaced cones leave without loads are removed.
3. The new registers are scan flip-flops. Each is clocked from the nearest leaf
   net of its clock (the estimator's gated clock, the completion gate of the
   burst table, clk_adc or clk_cfg) that has taken fewer than four new
   registers and clocks no register loaded from an input port, because a later
   clock on such a leaf costs that port's hold. The rule sees a register whose
   data comes from a port through buffers alone, such as a west ingress
   register, and not one behind a gate: the four ``PEAK_SHARE`` registers
   joined the clk_cfg leaf of ``ctrl_derotate_enable``, whose hold in shift at
   SS fell from +6.5 to +2.7 ps. Only flip-flops count as a leaf's sinks: a
   leaf that clocks only a clock gate is driven early to make up for the gate,
   and two new registers hung on one raised clk_adc's register skew from 36.7
   to 63.1 ps on an earlier layout.
   The new registers of each domain are strung
   in the order of a short walk and inserted behind the scan flip-flop of that
   domain nearest the string's first register, so clk_adc's chain 13 grows by
   100 flops to 382 and clk_cfg's chain 2 by 8 to 188. The scan shift
   simulation takes the chains' lengths from the stage's own report.
4. The new cells start at the centre of the pins they connect and are
   legalized with every start cell locked. The row fill is lifted and put
   back wherever the new cells leave it free.
5. Setup, slew and hold are repaired with every start cell held
   (``dont_touch``), so only the new cells and new buffers change, in the flow's
   mode and in shift. A new scan link with less than 20 ps of hold at FF by the
   placement estimate then gets a hold cell, because sign-off read such links
   about 10 ps below that estimate (20 of the 110 new links).
6. The five west inputs with the least hold at FF in shift (``adc_data[96]``,
   ``[99]``, ``[133]``, ``[18]`` and ``[26]``, +7.6 to +9.6 ps in 1.1) get a hold
   cell each in front of their ingress register, which closes the first of
   1.1's two missed margins.
7. The nets whose pins changed lose their wires, are routed globally in one
   incremental step and then in detail, and the stock final step writes the
   GDS and the reports.

The other margin that release 1.1 missed, clk_adc's insertion delay of 323.5
ps against 320, was measured on the layout after the clock tree. Measured the
same way on 1.1's routed layout, the write clock of delay-line slice 1 bank 0
arrives at 290.8 ps, because the tree's later repair and the router kept its
buffer as placed. The ECO therefore leaves the tree as it is, and release 1.2
measures insertion on its routed layout.

The estimate for the patch was about 830 cells (the copied gates, the new
registers and a few repair and hold cells) less about 25 removed, so the
ECO's sign-off configuration sets a goal of at most 1,250 added cells, 1.5
times the estimate. Standard-cell area grows by about 100 um2, to about
9,690 um2 of the 9,700 um2 allowed, and the instance count by about 800, to
about 62,500 of 63,000. The free area next to the peak search and the register
file is 39% and 46% of their 50 um windows in release 1.1 (row fill), so the
patch is placed within 11 um of its start.

Release 1.3: the 1.4 GHz grade
------------------------------

Release 1.3 is the block's faster speed grade. Both fast clocks run at 714 ps
(1.40 GHz) with release 1.2's function, registers, reset behaviour and
peak-share test. The outline (216.108 by 112.320 um), the pin places and the
pin order are release 1.2's, so the block drops into the same chip floorplan.
The locked limits of the grade are those of release 1.2 but for the period and
the macros' power estimates, which scale with the access rate to 2.8 mW per
delay-line macro and 1.12 mW per bin macro. The SDC sets 714 ps exactly,
because the limit is the longest period allowed and 1/1.4 GHz is 714.29 ps.
Release 1.3 is a new implementation from the RTL, not an ECO.

Deficit
~~~~~~~

Release 1.2's routed layout, timed at 714 ps with its sign-off SPEF and the
new constraints, misses setup on 572 endpoints by up to 50.3 ps at SS, and
811 endpoints lie below +15 ps. Every fast-clock path loses the 86 ps between
the periods and nothing else, and hold does not move.

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 10 16 16

   * - Path class
     - Worst setup at 714 ps
     - Below 0
     - Below +15 ps
     - Logic depth of the worst
     - Worst at 800 ps
   * - FFT butterfly and rotator
     - -50.3 ps
     - 209
     - 289
     - 14
     - +35.7 ps
   * - Peak search with the share test
     - -47.5 ps
     - 100
     - 142
     - 13
     - +38.5 ps
   * - Refinement multiply
     - -46.5 ps
     - 30
     - 43
     - 14
     - +39.5 ps
   * - Derotator multiply
     - -44.5 ps
     - 160
     - 221
     - 19
     - +41.5 ps
   * - Fourth power and head buffer
     - -44.4 ps
     - 61
     - 90
     - 16
     - +41.6 ps
   * - Phasor fanout into the multiplies
     - -38.5 ps
     - 8
     - 18
     - 16
     - +47.5 ps
   * - Estimator control, burst table, ingress
     - -20.8 ps
     - 4
     - 4
     - 12
     - +65.2 ps
   * - Delay-line read side
     - +0.4 ps
     - 0
     - 4
     - 11
     - +86.4 ps
   * - Macro reads and writes
     - +147.7 ps
     - 0
     - 0
     - 3
     - +233.7 ps
   * - Crossings' bounds
     - +127.1 ps
     - 0
     - 0
     - 7
     - +213.1 ps
   * - West inputs (adc_*)
     - +80.8 ps
     - 0
     - 0
     - 2
     - +166.8 ps
   * - East outputs (dsp_*)
     - +74.2 ps
     - 0
     - 0
     - 2
     - +160.2 ps
   * - Register port (cfg_*)
     - +4,739 ps
     - 0
     - 0
     - 14
     - +4,739 ps
   * - Scan links (shift)
     - +4,802 ps
     - 0
     - 0
     - 3
     - +4,802 ps

The share test itself keeps +52.6 ps. Its class fails only in the squaring
multiplies of the bin powers. In the phasor class the broadcast to the lanes
keeps +343 ps, and the misses are the phasor lane's value into the derotator's
multiply and the 20-bit phase accumulator (-34.3 ps).

Fixes
~~~~~

The misses are in carry-save multiplies and adders that release 1.2's
synthesis mapped for 800 ps and its repair then sized for 800 ps. Synthesis
at 714 ps maps them for the new period, and the flow's repair after the clock
tree and on the global routes sizes and buffers what remains. A trial
implementation of release 1.2's RTL at 714 ps, with release 1.2's flow,
settled the choice before any RTL change. It reached -19.7 ps at placement,
on the east output dsp_start before its port buffer was sized, and -11.2 ps on
the FFT's first rotator, and +25.6 ps after the clock tree by the flow's
estimate. Sign-off on the routed trial read +47.5 ps of setup at SS. No class
therefore calls for a pipeline stage, a shorter adder, a region or a floorplan
change, and the RTL stays release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path class
     - Fix
     - Cost
   * - FFT, peak search, refinement, derotator, fourth power, phasor
     - Synthesis at 714 ps, then sizing and buffering by the flow's repair
     - No cycle or register. Cells and power as given below
   * - Estimator control, read side
     - The same
     - None beyond it
   * - Macros, crossings, ports, register port, scan
     - None, with at least 63 ps left (east outputs, +63.7 ps in the
       signed-off run)
     - None

Power
~~~~~

The trial showed the cost of that repair. Under the workload it drew 60.8 mW
against the budget of 59.0 mW, where release 1.2's routed layout, run at 714
ps with the same workload, draws 58.5 mW (sign-off's power check on release
1.2's ECO layout with this grade's limits). The excess came from three habits
of the repair, each read from sign-off's power tables by cell:

* It swapped the threshold of 25,000 cells after the clock tree and on the
  global routes, because a swap costs no area. SLVT rose from 13% of the
  synthesized cells to 20%, and an SLVT cell has about 8% more input
  capacitance than its RVT twin.
* It upsized 1,400 scan flip-flops to x2, x3 and x4, which take 1.5 to 3 uW
  each under the workload against 1.1 uW for x1. Buffering a flip-flop's
  loads costs less.
* Without threshold swaps, the tree builder met its own slew aim of 37.5 ps at
  the registers with up to 300 leaf buffers in clk_adc and 100 in clk_dsp,
  where release 1.2's tree ended at 43 to 45 ps with 230 and 60.

Release 1.3's flow therefore keeps the thresholds that synthesis chose,
repairs by sizing and buffering alone, bars the x3 and x4 scan flip-flops from
repair, gives setup slack beyond the repair margin back for area and power,
and has the tree aim at 45 ps at the registers. Power recovery after the
global route was also tried and gained nothing, because the sizes below the
flow's smallest cells are barred.

Latency and the estimate
~~~~~~~~~~~~~~~~~~~~~~~~

No stage is added, so the latency stays 390 clk_dsp cycles (391 after a late
synchronizer sample), within 392 and a spread of 1, and every budget of
section Pipeline and budgets keeps its cycle count. ``EST_LATENCY`` stays 114
clk_adc cycles at N = 64, 246 cycles inside the 360-cycle bound, which is
175.6 ns at 714 ps. The burst table's rule of 10 cycles between a
descriptor's write and the read that takes it is counted in cycles of the
reading clock and holds at any common period. A burst every 256 cycles still
meets ``ACCEPT_SPACING``, whose figures are in cycles.

Crossings
~~~~~~~~~

Each crossing's ``set_max_delay`` bound is one destination period, now 714 ps.
The tightest, clk_cfg's held register select into a fast domain's snapshot
register, kept +127.1 ps on release 1.2's layout at the new bound and +198.2
ps on the trial. The handshakes count synchronizer stages, so their
cycle counts stay, and their times shrink by 11%.

Clocks
~~~~~~

The clock structure of section Clocking stays, with the trunks and the
controllers' gate and mux of release 1.2. On the routed trial, with sign-off's
parasitics, clk_adc's latest register arrives 274.0 ps after its pin at SS and
clk_dsp's 211.0 ps, against the limit of 350 ps and the aim of 320 ps, and the
register skew is 18.4 and 16.5 ps against 80 ps. The 5% OCV derate costs
only on the part of the clock that the launching and capturing registers do
not share. On the trial's worst setup path, in the fourth power, the two part
after the tree's third level, 220 ps from the pin, and the timer credits back
the 34.2 ps that the derate puts on the shared part. The unshared leaves are
about 40 ps long, so the derate costs about 4 ps there, the same share of the
cycle as at 800 ps. The macro clock pins keep their early offset of section
Macro hold.

Size, power and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Limit or aim
   * - Synthesized cells
     - 58,117
     - 60,444
     - 
   * - Routed instances
     - 62,492
     - 65,748
     - 67,000
   * - Standard-cell area
     - 9,689.8 um2
     - 10,068.7 um2
     - 
   * - Utilization at global placement
     - 54.98%
     - 56.5%
     - 
   * - SLVT share of the cells
     - 6.65%
     - 11.51%
     - 28%
   * - Power under the workload
     - 52.5 mW
     - 59.19 mW
     - 59.0 mW
   * - Static IR drop, worst rail
     - 1.15%
     - 1.39%
     - 3%

The release 1.3 figures come from the clean-checkout sign-off of commit
c44d01e (runs/2026-12-23_release_1_3.rst). The outline stays, so utilization
at global placement rises to 56.5%, above the requirements' starting
utilization of 54%, at which release 1.0's netlist sized this outline. The
floorplan check holds the 56.5%.

After the review
~~~~~~~~~~~~~~~~

The review (Vologda-CFO design review, H1 to H7) showed that the trial's
setup margin rested on the threshold swaps and upsized flip-flops that the
plan bars, and that power would stay over budget. The plan's settings were
therefore run through the whole flow from placement: they met setup with
+23.3 ps by sizing and buffering alone, so the RTL stays release 1.2's, and
they reached 59.19 mW, which stayed open against the budget of 59.0 mW until
release 1.3.1 (section Release 1.3.1: power recovery). The
flow also repairs setup with 10 ps and hold with 12 ps in hand, and the ECO
stage repairs the slew that the trial missed and tops hold up on the final
SPEF.

Release 1.3.1: power recovery
-----------------------------

Release 1.3.1 is release 1.3 with its power brought within the grade's budget
of 59.0 mW. Function, register map, reset behaviour, latency, outline, pins,
pin order and macro places are release 1.3's, and the limits are the same.
Release 1.3 drew 59.19 mW under the workload. Each cause that its record named
was measured on sign-off's power tables by class and by unit, and the fixes
that the tables justified were taken together. The runs are in
runs/2026-12-24_release_1_3_1.rst.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Class (sign-off, mW)
     - Release 1.3
     - Hold margins
     - Fitted estimate
     - Gated groups
     - Release 1.3.1
   * - Registers
     - 14.21
     - 14.22
     - 14.26
     - 13.95
     - 13.96
   * - Logic
     - 9.28
     - 9.35
     - 9.52
     - 9.28
     - 9.33
   * - Clock trees
     - 5.19
     - 5.19
     - 5.29
     - 5.44
     - 5.36
   * - Repair buffers
     - 1.96
     - 1.90
     - 1.72
     - 2.03
     - 1.96
   * - Hold buffers
     - 0.47
     - 0.39
     - 0.30
     - 0.30
     - 0.24
   * - Port buffers
     - 0.37
     - 0.37
     - 0.38
     - 0.32
     - 0.33
   * - Clock gates
     - 0.09
     - 0.09
     - 0.07
     - 0.07
     - 0.08
   * - Macros
     - 27.63
     - 27.62
     - 27.63
     - 27.62
     - 27.62
   * - Total
     - 59.19
     - 59.13
     - 59.16
     - 59.02
     - 58.87

Each column adds its change to the one before: the hold margins, the fitted
global-route and placement estimates with the global route repeated after
repair, the two clk_dsp gated groups, and finally the tree's skew bound of 50
ps with a setup margin of 2 ps. Macros are the limits' estimates with their
Liberty rows. Register power counts each flip-flop's clock pin. The run-to-run
spread of the trees and the repair is about 0.3 mW whenever the netlist or the
placement changes, as large as each single change, so each column is one
routed layout and no column is an average.

Hold margins
~~~~~~~~~~~~

The flow repairs hold 10 ps past zero and the ECO stage 8.5 ps, where release
1.3 used 12 ps for both. The aim is 8 ps at FF. The final report's timing
stands within 0.5 ps of sign-off's, and hold at FF lost 1 ps from the global
routes to the final extraction in release 1.3. With 12 ps the ECO stage added
510 hold cells to a layout that already held +11.0 ps at FF. With the new
margins it adds none, and the block has 1,066 hold buffers (0.39 mW) against
1,679 (0.47 mW). Hold at FF stays at +9.5 ps in func and shift by the final
report.

Global-route estimate
~~~~~~~~~~~~~~~~~~~~~

Against sign-off's extraction, the platform's layer figures give 34% and 38%
more capacitance per micron on M2 and M4, 5 to 16% more on M3, M5 and M6, 13%
less on M7, and 56% more resistance on M2. They are refitted per layer from release 1.3's routed layout and sign-off's SPEF of it
(``make rc-fit``, 39,475 signal nets, capacitance R² 0.970). Global route
and the ECO stage take the fitted figures (``flow/layer_rc.tcl``), and
placement takes the fitted signal-wire figure. The tree builder keeps the
platform's layer figures, since with the fitted ones it built 502 buffers
where it had built 372.

On release 1.3's 100 worst endpoints the estimate now reads sign-off's slack
2.2 ps low on average (from 7.1 ps low to 4.6 ps high), where the platform's
figures read it 6.7 ps low (from 11.9 ps low to 0.2 ps high). On release
1.3's layout after the tree, repair at global route then resized 3,785 cells
and added no buffer, against 5,156 cells and 288 buffers. On a whole run the repair buffers fell from 1.90 to 1.72 mW,
but the changed placement gave a larger tree, and the total did not move.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

Every release 1.3 run ended global route with 2 to 9 gcell edges one track
over, all on M6 over the south pair of delay-line macros (slice 0 bank 2 and
slice 1 bank 1), near their pin edges. The macros' obstructions reach M4, so
M6 is the only horizontal layer over them, and a 25% cut leaves 6 of a gcell's
8 or 9 tracks. Nets that cross the pair or turn at its pin edges took 7. The
incremental routes after each repair run no passes against congestion, so the
overflow stayed. Global route now runs once more after the stage's repairs,
with congestion passes, and stops with an error on overflow that it can't
clear, and M6 is cut by 20%. In release 1.3.1 the detailed router starts
from no overflow.

Delay line's write side
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 read 0.40 mW more than release 1.2 in the delay line's logic,
from 74 inverters of 7 to 8 uW on the macros' data and address nets. Synthesis
did not choose them: every data pin of the nine macros is driven by an x1
inverter in the netlists of both releases and at both periods, and neither the
macro Liberty nor the SDC sets a limit that follows the period. The layout
tool sizes them. Each data bit drives about 150 to 250 um of wire to three
banks, and placement's repair upsizes the inverter for that load. With
threshold swaps allowed, as in release 1.2, the same load was driven by
``rebuffer`` cells, which count as repair buffers, so the unit's figure moved
and the power did not: the whole write-data path draws 1.386 mW in release 1.3
and 1.342 mW in release 1.2's layout at the same rate. No change was made.

Idle clk_dsp cycles
~~~~~~~~~~~~~~~~~~~

The workload has 2,287 idle clk_dsp edges of 14,581 (15.7%), every one before
the first burst or after the last (``make idle-cycles``). Its 48 bursts
follow each other at the minimum spacing, so no edge between bursts is idle.
Gating the clk_dsp datapath registers in those edges would save about 0.78 mW
of clock-pin power in the bench's set-up and drain, less the gates and a
larger clk_dsp tree, and nothing under traffic, so the datapath is not gated.
A phasor that stands still once the derotator closes its burst was built and
proved, and it saved nothing, because the derotator's burst stays open
through the invalid words after the last burst, and a later word of a burst
needs the phasor to have turned through its gaps. It was taken out.

Clock trees and setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the new netlist the tree builder's reserve for routing took up its whole
skew bound of 30 ps, and it padded the branches: clk_adc reached 329 to 338 ps
at the tree stage with 340 buffers. Bounded at 50 ps, below the specification's
80 ps, it reached 284 to 295 ps, and the trees drew 0.09 mW less. The repair
keeps about 8 ps beyond its margin, so a margin of 10 ps left the final layout
at +19.7 ps against the aim of +10. The flow now repairs setup with 2 ps to
spare after the tree and at global route, and the final layout reads about
+10 ps. Both changes together took the block from 59.02 to 58.87 mW.

With the fitted wire figure, placement's repair leaves a few heavily loaded x1
scan flip-flops unbuffered, and the placed design reads -71.6 ps of setup
slack, where release 1.3's read -12.2 ps. The repair after the tree closes it.
Release 1.4 buffers the scan links at placement, and CI's placed-design check
allows -40 ps (section Verification).

The aim of 58.5 mW was not reached. What is left above release 1.2's 58.52
mW at this rate is the derotator's faster multiplies and the trees, whose
size moves by up to 0.3 mW with any change of netlist or placement.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.3.1
     - Limit or aim
   * - Power under the workload
     - 59.19 mW
     - 58.87 mW
     - 59.0 mW (aim 58.5)
   * - Setup at SS, func and capture
     - +23.3 ps
     - +11.4 ps
     - 0 (aim +10)
   * - Hold at FF, worst mode
     - +13.8 ps (shift)
     - +9.9 ps (every mode)
     - 0 (aim +8)
   * - Hold at SS, worst mode
     - +29.3 ps (shift)
     - +27.0 ps (every mode)
     - 0
   * - Insertion at SS, clk_adc / clk_dsp
     - 271.7 / 227.1 ps
     - 288.0 / 218.7 ps
     - 350 ps (aim 320)
   * - Register skew at SS, clk_adc / clk_dsp
     - 27.2 / 14.1 ps
     - 21.6 / 25.5 ps
     - 80 ps
   * - Synthesized cells
     - 60,444
     - 60,152
     - 
   * - Routed instances
     - 65,748
     - 64,156
     - 67,000
   * - Standard-cell area
     - 10,068.7 um2
     - 9,905.4 um2
     - 
   * - Utilization at global placement
     - 56.5%
     - 56.17%
     - 
   * - SLVT share of the cells
     - 11.51%
     - 12.31%
     - 28%
   * - Static IR drop, VDD / VSS
     - 1.02% / 1.39%
     - 1.44% / 1.49%
     - 3%

The release 1.3.1 figures come from the clean-checkout sign-off of its commit
(runs/2026-12-24_release_1_3_1.rst). Insertion delay and skew are read with
sign-off's SPEF on the routed layout, registers only.

Release 1.4: spare cells and a metal-only ECO
---------------------------------------------

Release 1.4 keeps release 1.3.1's function, outline (216.108 by 112.320 um),
pins, pin order, macro places and targets, and adds spare cells to its base
layers, so that a later change of function can be made in metal alone. It has
two levels, both built from main and both signed off against the same limits:

* ``vologda_cfo_1g4``, the base: release 1.3.1 with spare modules placed by the
  flow.
* ``vologda_cfo_1g4-meco``, the base's routed database with ``ADC_MISSING``,
  ``ADC_SPACING`` and ``DSP_SLIPS`` made to saturate at 0xFFFF from spare
  cells and new wiring alone (Vologda-CFO interface, Register map). It is
  the revision for chip integration.

Spare modules
~~~~~~~~~~~~~

The changes that this block is likely to need once its base layers are made
are small: counter and compare logic on the register port's status paths,
control muxes and enables, a few registers, and hold delay on fast-clock paths.
A spare module holds one set of cells for such a change, all RVT, the
threshold of most of the logic:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Cell
     - Count
     - For
   * - OR2x2
     - 4
     - Forcing a register's next value to one (saturate, set, hold at all
       ones). A 16-bit status register takes one gate a bit, so four modules
       serve one register
   * - AND2x2
     - 2
     - Forcing a next value to zero (clear) or qualifying an enable
   * - NOR3x1
     - 2
     - Three bits of an all-ones compare read from the flip-flops' QN, or an
       event qualified by a reset
   * - AND4x1
     - 1
     - Gathering four compare groups or four conditions
   * - NAND2x1, NOR2x1, NAND3x1
     - 1 each
     - Decodes and enables
   * - AOI22x1, OAI22x1
     - 1 each
     - And-or logic of a control path in one stage
   * - AO22x1
     - 1
     - A 2:1 mux with one of the inverters (the kit has no mux cell)
   * - XOR2x1
     - 1
     - An equality compare, a toggle or an incrementer bit
   * - INVx2
     - 2
     - Polarity, and a mux's select
   * - BUFx2
     - 1
     - A new net that is long or loaded
   * - SDFHx1
     - 1
     - A register, of the scan type that the design uses
   * - HB1xp67
     - 1
     - Hold delay on a fast-clock path
   * - TIELOx1
     - 1
     - The module's tie

A module has 22 cells in two rows about 4.9 um wide. Its cells are named
``spare_NNN_ROLE`` (for example ``spare_017_or2a``) and its tie net
``spare_NNN_tie_net``, so that an ECO and sign-off's configuration find them
by name.

Every input of a module's cells, the flip-flop's CLK, D, SI and SE among them,
is tied to the module's own TIELOx1, which stands within 6 um of each cell it
ties. Outputs are left open. With its clock tied low the spare flip-flop is
outside the clock trees, and it is outside the scan chains, which are stitched
before the spares exist and restitched after the tree without them. A spare
flip-flop that an ECO uses must be given a clock and a place in a chain by that
ECO.

Where the modules stand
~~~~~~~~~~~~~~~~~~~~~~~

Module centres lie on a lattice of 21.6 by 16.2 um (400 sites by 60 rows)
from the core's corner, and on a lattice of half that pitch over the register
file's and the burst table's cells (the middle half of each unit's placed
cells, grown by half a pitch), where the register port, its control copies,
status snapshots and the status counters stand. A point takes a module where at
least 40 cells are placed within its pitch box after global placement, so that
empty ground and macros get none, and where both rows fit clear of the macros,
their 2 um halos, the tap cells, an 8 um channel beside each macro's pin edge
and a 12 um band along the west and east edges. A module steps aside by up to
4 um to fit. The channels are kept free because release 1.3's global routes
were short of M6 tracks beside the south delay-line pair's pin edges (section
Global-route overflow). The bands are kept free for the port buffers: with
modules 6.5 um from the east edge the output buffers stood further from their
pins and drew 0.10 mW more. Where the lattice is whole a placed cell lies
within about 14 um of a module.

In the clean-checkout run of release 1.4 the stage placed 61 modules, 51 on
the lattice and 10 on the half pitch, with 1,342 cells and 154.8 um2 that leak
0.17 uW at TT. Utilization at global placement rose from 56.17% to 56.8%, and
the routed base holds 65,591 instances of the 67,000 allowed
(runs/2026-12-24_release_1_4.rst).

The flow places the modules in one scripted stage (flow/spares.tcl) at a fixed
point: after global placement and scan stitching, before placement's repair.
They are placed FIRM, so detailed placement, repair and the tree builder never
move them, and every spare but the flip-flop is marked dont_touch, so repair
neither sizes nor uses them. The flip-flop is left free because the tree
builder stops on a dont_touch register. Tie sharing leaves each module's tie
as it is. The floorplan check (``make check-floorplan``) holds every module to
its cells, its tie reach, its open outputs and its fixed places.

Metal-only ECO procedure
~~~~~~~~~~~~~~~~~~~~~~~~

A change of function on the base is made in these steps, which the saturating
counters followed:

#. Specify it in the interface and here.
#. Write the RTL change as a patch in eco/meco/. ``make meco-synth`` patches a
   copy of the sources and synthesizes it. That netlist is the reference of
   sign-off's equivalence check (files.synth), and none of its cells enters the
   layout.
#. Write the edit in flow/meco.tcl as gates taken from the spares. The stage
   (``make meco``) starts from the base's routed database
   (build/eco/flow/6_final.odb), its constraints and its final extraction. It
   finds the registers by name, takes the free spare of each kind nearest to
   where it is needed, cuts the spare's inputs from its tie, connects them,
   destroys the wiring of every net whose pins changed (tie nets included) and
   routes those nets again, globally and then in detail. Fill stays. The stage
   stops if any cell was added, removed, moved or resized.
#. Close timing with spare cells (a BUFx2 on a long net, an HB1xp67 for hold)
   and wiring alone, never by a repair that inserts or resizes cells. The
   stage times the edit on the global routes of the changed nets and the base's
   extraction elsewhere, and the level's sign-off on its own extraction.
#. Sign it off with signoff/vologda_cfo_1g4_meco.toml, whose [frozen] table
   starts from the base's routed database and keeps base_layers, pins,
   pin_order and outline, and add a [[fault]] that plants the old function
   back.
#. Run the function's own test at RTL and on the routed netlist, and record
   the spares used and left, the frozen figures and the timing before and
   after.

Saturating counters
~~~~~~~~~~~~~~~~~~~

A counter that steps by at most 1 a cycle saturates by holding at all ones,
as the RTL patch does for ``ADC_SPACING`` and ``DSP_SLIPS``. Where the
counter's logic has a net that holds it, the edit gates that net with an
all-ones compare at the pins where it enters the counter's own logic and
leaves the carry chain as it is. The stage finds the net by constant
propagation in the timer: with every bit at one and the reset inactive, one
value at those pins must make every next bit one, and with the reset active
the same value must leave every next bit zero, so that a reset still clears a
held count, and each load of the net must lead to the counter alone or not at
all. ``ADC_SPACING`` has such a net. ``DSP_SLIPS`` has none, because synthesis
merged its enable with the reset, so its next bits are forced as below, which
its 124 ps of slack at D allows.

``ADC_MISSING`` steps by 0, 1 or 2 a cycle, and a count of 0xFFFE that takes
two completions at once must become 0xFFFF, which no hold gives. It is forced
to all ones when bits 15 to 1 are ones and either bit 0 is one or the next
count's bit 1 is zero, outside reset, because 0xFFFE + 2 shows as a 0 in bit 1
of the next count, where 0xFFFE + 0 and 0xFFFE + 1 keep it 1:

  saturate = ~reset & Q[15] & ... & Q[1] & (Q[0] | ~next[1])

Bits 9 to 0 are ORed with it at the register's D pin. The compare reads the
flip-flops' QN: five NOR3s give bits 15 to 1 three at a time, and an AND4
gathers four of them. A second AND4 adds the fifth and the reset (a forced
step-1 counter takes Q[0] there instead of the late term). next[1] is taken
before the reset gates it: bit 1's D comes from an OA211 whose B or C input is
a net of the reset tree, so a spare OR2 and AND2 rebuild its other function,
which equals next[1] outside reset and arrives without the tree's delay.
NAND2(QN[0], next[1]) = Q[0] | ~next[1] then enters last through an AND2x2
that drives the OR2s of bits 7 to 0, and a second one those of bits 9 and 8.
The reset term is the net of the reset tree, of at most 12 loads, whose driver
stands nearest the counter. The OR2s go to the bits in the order of their slack
before the edit, the least first.

Bits 15 to 10 end the adder's longest paths, and an OR2 at D there missed setup
at SS by 34.2 ps. They are rebuilt instead from the carry into bit 10 (c),
which the adder forms about 110 ps before D's required time. For each bit i
from 10 up, outside reset,

  next[i] = s ? v[i] : Q[i],  v[i] = Q[i] ^ (Q[i-1:10] all ones),
  s = c & ~(Q[15:10] all ones)

so Q[15:10] + 1 is taken only below all ones, and all ones is held; when
Q[15:10] are all ones and a carry comes, bits 9 to 0 are forced as above and
the whole count is 0xFFFF. One AOI22 or OAI22 per bit takes s last, on legs
that are zero in reset: AOI22(s, ~leg1, ~s, ~leg0), or OAI22(s, ~leg0, ~s,
~leg1). Both are one stage; an AO22 (two stages) took 54 ps where they take
about 35. The legs come from NOR3, NOR2, AND2, XOR2 and OR2 spares, and the
all-ones compare of Q[15:10] takes the forcing term's two NOR3 groups and one
AND2. The compare gates the select, which the carry makes late anyway, and
not each leg: in each leg it made the leg seven gates deep from QN, and its
terms loaded QN[12] with 14 pins. The carry's net in the base drives the adder
through an x1 gate, and loaded with all twelve select pins it and its inverse
took 60 ps each, so a spare AND2 and NAND2 of the carry and the compare's
inverse (or NOR2 and OR2 of an inverted carry and the compare) drive the
select pins, nearest the select gates.

The stage does not find the carry net by name. scripts/meco_carries.py reads
the base's routed netlist and the Liberty functions, simulates the counter's
next-state logic with the reset inactive on patterns that step by 0, 1 and 2
alike (8,192 of them), checks that every pattern steps by 0, 1 or 2, and lists
each net that equals the carry into each bit, or its inverse, on all of them.
That is simulation, not proof; the level's equivalence check proves the edit
that uses the net. ``make meco-carries-bad`` sees the finder fail on a netlist
whose bits 4 and 5 trade names. The lowest rebuilt bit is the fourth field of
``MECO_COUNTERS``. From bit 8, the early logic of eight bits loaded the
count's QN nets to 18 fF and missed by 29 ps, so bit 10 was kept.

Synthesis stores these counters true behind QN, so D carries the next count.
The stage reads each bit's polarity from D with the domain's reset held (the
count is zero in reset) and stops on a bit stored the other way. It routes the
changed nets, and ``make meco`` fails where the final step's extraction of the
routed layout shows negative setup or hold slack, since the stage's own
estimate reads the changed nets on their global routes.

Release 1.4.1: east-port fixes
------------------------------

Release 1.4.1 is release 1.4 with two east-port defects mended in both levels:
a burst is sent once after a realignment that reads entries again, and
``dsp_*`` are 0 from the first clk_dsp edge of a clk_dsp reset (section
Resets). Its outline, pins, pin order, macro places, spare plan, flow
settings and targets are release 1.4's, and the layout is new from synthesis
on. The ECO level is made again on the new base by the same stage, whose
carry rebuild now gates the select with the all-ones compare (section
Saturating counters). The clean-checkout run's figures are in the runs record
(runs/2026-12-25_release_1_4_1.rst): setup +12.4 ps at SS on both levels, hold
+9.5 ps at FF, 58.90 mW, 66,593 instances.

Changes since the plan review
-----------------------------

The following differ from the plan as first reviewed.

* ``FFT_POINTS`` is 64, set from the first synthesis. The plan had 128.
* The head window is the first N/8 cycles from the start word, valid or not,
  with zeros for invalid words. It was the first 16 valid words.
* The estimator accepts a burst by the ``ACCEPT_SPACING`` rule and has a fixed
  latency. The head deadline is gone, because the head now always completes
  N/8 cycles after the start. The plan's 256-point latency of 362 cycles no
  longer applies.
* k + d is wrapped modulo N into [-N/2, N/2) bins before it becomes the
  increment.
* After rst_adc_n the ring and the descriptors are cleared after the release,
  not while the reset is asserted.
* In capture, clk_cfg is given by the tester under the protocol above.
* The read side counts slips in ``DSP_SLIPS`` instead of a sticky status bit.
* The macro clock pins are clocked before the flip-flops that launch their
  inputs. The plan's fix for R9 stated the reverse, which adds the offset to
  the hold requirement (Vologda-CFO design review, finding D1).
* The clock controllers' gates take no ``scan_en``, where the plan had every
  clock gate take it.
* Release 1.1 puts the held registers of section Gated groups behind clock
  gates of their own. The plan had gates only in the estimator.
