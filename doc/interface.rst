Vologda-CFO interface
=====================

Vologda-CFO takes dual-polarization QPSK bursts on its west port, 16 symbols a
cycle, and estimates each burst's carrier frequency offset from the burst's
head. It then sends the burst out of its east port, derotated, a fixed number of
cycles later. A register port on the south edge sets the controls and reads the
status. The top module is ``vologda_cfo``. Its one parameter, ``FFT_POINTS``
(written N below), is 64, 128 or 256 and defaults to 64.

Release 1.4.1, which this document describes, is the 1.4 GHz grade first
made in release 1.3, with the east-port rules of sections Slips and Resets. It
runs both fast clocks at up to 1.4 GHz, so at its full clock it serves 11.2 GBd, where
releases 1.0 to 1.2 ran them at 1.25 GHz for 10 GBd. Every figure counted in
cycles or in turns per symbol is the same at both rates.

This document gives everything you can observe at the ports, so that you can
build a checker from it. How the block is built is described in the Vologda-CFO
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_adc``
     - in
     - 1
     -
     - Input-side clock, up to 1.4 GHz (11.2 GBd / 8)
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - Reset of the clk_adc domain, active low
   * - ``adc_valid``
     - in
     - 1
     - clk_adc
     - The word carries samples
   * - ``adc_start``
     - in
     - 1
     - clk_adc
     - First word of a burst, taken only together with ``adc_valid``
   * - ``adc_tag``
     - in
     - 8
     - clk_adc
     - Burst tag, read on the start word only
   * - ``adc_data``
     - in
     - 192
     - clk_adc
     - 16 symbols (see Sample format)
   * - ``clk_dsp``
     - in
     - 1
     -
     - Output-side clock, same frequency and reference as clk_adc, unknown
       phase
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - Reset of the clk_dsp domain, active low
   * - ``dsp_valid``
     - out
     - 1
     - clk_dsp
     - The word carries samples
   * - ``dsp_start``
     - out
     - 1
     - clk_dsp
     - First word of a burst
   * - ``dsp_tag``
     - out
     - 8
     - clk_dsp
     - Tag of the burst on every valid word
   * - ``dsp_data``
     - out
     - 192
     - clk_dsp
     - 16 derotated symbols
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to the others
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Reset of the clk_cfg domain, active low
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - Transfer request
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - clk_cfg
     - Byte address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - Transfer done
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - Read data while ``cfg_ack`` is 1, else 0
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 100 MHz, used in shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects the test modes
   * - ``scan_en``
     - in
     - 1
     - tester
     - 1 selects shift in test mode
   * - ``test_capture``
     - in
     - 1
     - tester
     - A rising edge requests one capture
   * - ``scan_in``
     - in
     - K
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - K
     - scan_clk
     - Scan chain outputs

K is the top's ``SCAN_CHAINS`` local parameter, 40. The chains are stitched by
the layout flow, so in the RTL ``scan_out`` is tied low and ``scan_in`` is
unused.

Sample format
-------------

``adc_data`` and ``dsp_data`` carry 8 symbols of each polarization. Symbol j
(0 to 7, 0 the earliest) of polarization p (0 for X, 1 for Y) occupies bits
12(8p + j) to 12(8p + j) + 11. I is in the low 6 bits and Q in the high 6
bits, both two's complement.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Symbol
     - I bits
     - Q bits
   * - X symbol j
     - 12j + 5 to 12j
     - 12j + 11 to 12j + 6
   * - Y symbol j
     - 12j + 101 to 12j + 96
     - 12j + 107 to 12j + 102

Bursts
------

A burst begins with a valid word whose start bit is set and ends at the next
such word. ``adc_start`` on an invalid word is ignored. Words between two start
words belong to the earlier burst, whether valid or not, and the last burst
runs on until the next start. Only the start word's ``adc_tag`` counts.
Invalid words are delayed like the others and leave invalid.

Start words must be at least 256 cycles apart. A start less than 256 cycles
after the previous one is a spacing error. It is counted in ``ADC_SPACING``
and handled as described in Where requests meet. The first start after a
reset of the clk_adc domain is never a spacing error.

On the east port:

* ``dsp_valid`` is 1 only for the valid words of a burst whose start word was
  read since the last reset or alignment of the read side.
* ``dsp_start`` is 1 only on a start word.
* ``dsp_tag`` carries the burst's tag (from its start word) on every valid word.
* ``dsp_data`` and ``dsp_tag`` are 0 whenever ``dsp_valid`` is 0.

A burst's words leave in the order they came, each exactly the latency after
it entered (see Latency), so the gaps of a burst are kept.

Head window
-----------

The estimator sees the head window of a burst, the N/8 words (clk_adc cycles)
starting at the start word, valid or not. Word w of the window holds the head
symbols x[8w + j], where x[8w + j] is X symbol j of that word. An invalid word,
and every word from the next start word on, is stored as zeros. The number of
valid words that the window kept is reported as the valid-word count.

Because the window counts cycles rather than valid words, every head symbol
keeps its own time, and the phase of the offset advances across a gap just as
it does on the line. The estimator's result is always ready a fixed time after
the start word.

Arithmetic
----------

The model and the RTL follow these steps exactly, and a checker must too.
Every shift right is arithmetic (it rounds toward minus infinity). F is
18 - log2(N), which is 12 at the default N = 64, 11 at 128 and 10 at 256.

1. Block exponent. m is the largest of max(\|I\|, \|Q\|) over the N head
   symbols (zeros for invalid words). E is the bit length of m - 1 when
   m >= 1, and 0 when m = 0, so that m <= 2^E. E is 0 to 5.

2. Fourth power, exact. With p = I^2 - Q^2 and q = 2IQ, the fourth power is
   r = p^2 - q^2 and s = 2pq, 25-bit signed.

3. Scaling. The FFT input z = (r, s) is shifted so that \|z\| <= 2^14::

       if 4E >= 12:  z = (r >> (4E - 12), s >> (4E - 12))
       else:         z = (r << (12 - 4E), s << (12 - 4E))

   FFT data is 16-bit signed per component everywhere.

4. FFT, radix-2 decimation in frequency. The input z[0] to z[N - 1] is in
   natural order and the output X[k] is indexed by the natural k = 0 to N - 1
   (the RTL emits the bins in bit-reversed order, but k is the natural index).
   The stages have spans L = N, N/2, ..., 2. For every group and for
   i = 0 to L/2 - 1, with u = a[i] and v = a[i + L/2]::

       a[i]       = ((u.re + v.re) >> 1, (u.im + v.im) >> 1)
       t          = ((u.re - v.re) >> 1, (u.im - v.im) >> 1)
       m          = i * N / L
       C          = round_half_up(16384 cos(2 pi m / N))
       S          = round_half_up(-16384 sin(2 pi m / N))
       a[i + L/2] = ((t.re C - t.im S + 8192) >> 14,
                     (t.re S + t.im C + 8192) >> 14)

   C and S are 16-bit signed and round_half_up(x) = floor(x + 0.5). For m = 0
   the multiply is an exact identity and may be skipped.

5. Peak search. P[k] = re^2 + im^2 of X[k] (unsigned, 32 bits). k is the index
   of the largest P, the smallest such k on a tie. The frame power is
   S = P[0] + P[1] + ... + P[N - 1], exact and unsigned, in 29 bits at every N.
   It never overflows them, because the FFT scales by 1/N and \|z\| <= 2^14,
   so S is the mean of \|z\|^2 and at most 2^28 but for the rounding of the
   stages. A head at full scale reaches 2^28.

6. Refinement (Jacobsen). With Xm = X[(k - 1) mod N], X0 = X[k] and
   Xp = X[(k + 1) mod N]::

       A   = Xm - Xp                      (17-bit components)
       B   = 2 X0 - Xm - Xp               (18-bit components)
       num = A.re B.re + A.im B.im        (signed)
       den = B.re^2 + B.im^2              (unsigned)
       d   = 0                                            if den = 0
       d   = sign(num) min(floor(|num| 2^F / den), 2^(F-1))   otherwise

   A positive d means that the tone lies above bin k.

7. Increment. inc = k 2^F + d, with k taken unsigned (0 to N - 1), wrapped to
   18-bit two's complement. The unit is 2^-20 turn per symbol and the range is
   -2^17 to 2^17 - 1, that is -1/8 up to (not including) +1/8 turn per symbol.
   The wrap puts k + d into [-N/2, N/2) bins before the division by 4N.

8. Status. The estimate is missing (inc = 0) when the estimator did not accept
   the burst, when the window kept fewer than N/16 valid words, when P[k] = 0,
   or when the peak-share test fails::

       16 P[k] < r S

   r is the 4-bit ratio of ``PEAK_SHARE`` that the burst took at its start word
   (see Peak-share test). Both sides are exact unsigned integers of 33 bits.
   At equality the test passes. Otherwise the estimate is estimated.

9. Phase. For symbol n = 8w + j of a burst, where w counts the cycles since the
   start word (valid or not) and j is the lane::

       phi(n) = inc * n mod 2^20

   Each cycle the base phase advances by 8 inc, and lane j uses base + j inc.

10. Phasor::

        ph = ((phi + 512) >> 10) mod 1024
        c  = round_half_up(128 cos(2 pi ph / 1024))     (9-bit signed, -128 to 128)
        s  = round_half_up(128 sin(2 pi ph / 1024))

11. Derotation. Each symbol x = I + jQ of both polarizations is turned by its
    lane's phasor::

        yI = sat6((I c + Q s + 64) >> 7)
        yQ = sat6((Q c - I s + 64) >> 7)

    sat6 clamps to -32 to 31. With inc = 0 the output equals the input exactly.

The fourth power cannot tell offsets that differ by a quarter turn per symbol
apart, so an offset of exactly 1/8 turn per symbol may be estimated as -1/8 or
as just below +1/8. For QPSK both remove the offset up to a quarter-turn
relabelling of the symbols.

Controls and estimate status
----------------------------

Three control bits in ``CTRL`` decide what a burst gets. The clk_adc domain
takes ``est_enable``, ``fixed_enable`` and ``FIXED_INC`` at the burst's start
word. The clk_dsp domain takes ``derotate_enable`` when it reads the start
word, one latency later.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 28

   * - est_enable
     - fixed_enable
     - derotate_enable
     - Descriptor status
     - Increment applied
   * - 1
     - 0
     - 1
     - estimated or missing (step 8)
     - inc, or 0 when missing
   * - 0
     - 0
     - 1
     - missing
     - 0
   * - any
     - 1
     - 1
     - fixed, with inc = ``FIXED_INC``
     - ``FIXED_INC``
   * - any
     - any
     - 0
     - as above
     - 0, so the data leaves unchanged

The estimator accepts a start word when ``est_enable`` is 1, ``fixed_enable``
is 0 and at least ACCEPT_SPACING clk_adc cycles have passed since the last
start word it accepted (or none was accepted since the clk_adc reset).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - N
     - 64
     - 128
     - 256
   * - ACCEPT_SPACING (clk_adc cycles)
     - 80
     - 128
     - 192
   * - Head window (words)
     - 8
     - 16
     - 32
   * - Valid words needed for an estimate (N/16)
     - 4
     - 8
     - 16

Every start at a legal spacing is therefore accepted. A refused burst is
completed as missing at its start word.

Peak-share test
~~~~~~~~~~~~~~~

A head without a carrier line, such as noise alone or a head at very low
signal-to-noise ratio, still has a largest bin, and its increment means nothing.
The peak-share test marks such a result missing, so that the burst leaves with
increment 0 instead of being turned by a random offset. It asks the peak bin to
hold at least r/16 of the frame power S (step 8 of Arithmetic). r = 2 thus
asks for 1/8 of the head's spectral power in the peak bin. With r = 0, the
reset value, the test is off and the block behaves as release 1.1.

The ratio is held in ``PEAK_SHARE`` and reaches clk_adc with the other
control copies (see Control copies). The estimator takes the copy's value
with the start word that it accepts, so every burst is judged by exactly one
value of r, whole, even when ``PEAK_SHARE`` is written while the burst is in
flight. A test that fails sets ``LAST_PEAK.share_low`` and completes the
result as missing. It writes increment 0 and counts in ``ADC_MISSING``, as
every missing result does. A head that is also sparse can show share_low = 1.

The share that a head's peak bin holds depends on where its line falls
between bins and on the noise. The model's share table (``python3 -m
model.share`` from the repository root, fixed seeds) gives these figures at
N = 64, over 8,000 heads of each kind at the testbench's levels (amplitude 8
to 24, noise of standard deviation 1 per component, and noise-only heads of
standard deviation 1 to 17).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Head
     - Share P[k]/S
     - 16 P[k]/S
     - Limit r
   * - Clean, line halfway between two bins, smallest
     - 0.1965
     - 3.14
     - 3
   * - Noise only, largest
     - 0.1432
     - 2.29
     - 2

The recommended ratio is r = 3, which asks for 3/16 = 0.1875 of the power. It
marks every noise-only head of the table missing, with 1.17 dB to spare, and
keeps every clean head, with 0.20 dB to spare. r = 2 keeps 1.96 dB for clean
heads but lets 7 of the 8,000 noise-only heads through. At N = 128 and 256
the clean heads hold more of the power (at least 0.209 and 0.214) and the
noise-only heads less (at most 0.084 and 0.048), so r = 3 separates them with
more room. Heads far below the testbench's amplitudes (2.5 at a noise of 0.3,
as in the edges run) can hold as little as 0.117 and are marked missing at
r = 2 and above.

Latency
-------

Latency is counted in clk_dsp rising edges. It starts after the clk_adc edge
that samples a start word on the west port and ends with, and includes, the
clk_dsp edge that launches that word on ``dsp_*``. Every other word of the
burst leaves the same number of edges after it entered. The read side reads
each word from the delay line 10 clk_dsp cycles before the edge that launches
it. "Read on the east side" in this document means that read.

The latency is set when the read side aligns to the write side, after each
fast reset and each slip, and does not change until the next alignment while
clk_dsp keeps its phase to clk_adc (see Slips for a drifting phase). In normal
operation it is 390 cycles, or 391 when the pointer synchronizer
samples late at the alignment, so it is the same for every burst to within one
cycle. The derivation is in the Vologda-CFO specification, section Pipeline
and budgets.

Slips
~~~~~

The read side counts freely after it aligns, because clk_adc and clk_dsp share
a reference. If clk_dsp gains or loses cycles against clk_adc, the read address
drifts from the synchronized write pointer. Once they differ by more than one
cycle, the read side counts a slip in ``DSP_SLIPS`` and realigns. The burst that
is leaving stops at the realignment, and what it has sent is exact.
``dsp_valid`` then stays low until a start word is read that was not read
before, so the cut burst never resumes, and no word leaves twice.

* When clk_dsp has gained, the realignment sets the read address up to two
  entries back, and those entries are read again without being sent. The
  bursts after the cut one leave whole.
* When clk_dsp has lost, the realignment moves the read address forward by up
  to two entries, which are never read. A burst whose start word lies in them
  is lost whole. The bursts after it leave whole.

The read address counts one entry per clk_dsp cycle from the last alignment,
and an entry is one clk_adc cycle. A burst's latency therefore depends on the
drift between its entry and the alignment in force when its start word is
read:

* A burst that entered after that alignment leaves at 389 to 392 cycles,
  because until a slip is counted the read address keeps within one entry of
  its offset from the synchronized write pointer.
* A burst that entered before it leaves later than 390 or 391 cycles by the
  cycles that clk_dsp gained on clk_adc between the burst's entry and the
  alignment, or earlier by the cycles that clk_dsp lost, to within one cycle.
  The alignment set the read address from the write pointer, and so moved
  every word in the line by the drift.

The latency limits hold while the fast clocks keep one frequency and phase,
and judge the workload run, which has no slip.

Register port
-------------

The port is a four-phase request and acknowledge handshake on clk_cfg. All
inputs are sampled on the rising edge of clk_cfg and all outputs change just
after it. A transfer runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Phase
     - Master
     - Block
   * - 1
     - Drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
       ``cfg_req``. Holds all four until it sees ``cfg_ack`` = 1.
     -
   * - 2
     -
     - Carries out the access and raises ``cfg_ack``. For a read it drives
       ``cfg_rdata`` in the same cycle and holds it while ``cfg_ack`` is 1.
   * - 3
     - Sees ``cfg_ack`` = 1, takes ``cfg_rdata`` for a read, and lowers
       ``cfg_req``.
     -
   * - 4
     -
     - Lowers ``cfg_ack`` and returns ``cfg_rdata`` to 0 on the first edge
       that samples ``cfg_req`` = 0.

A new request may begin once ``cfg_ack`` is 0. ``cfg_ack`` is a register
output. It rises on the first edge that samples ``cfg_req`` = 1 for every
write, and for a read of a register held in clk_cfg, of ``STATUS`` or of an
unmapped address. For a read of a fast-domain register while that domain
runs, it rises once the snapshot handshake has finished: at the rated clocks, on the
5th clk_cfg edge after the first one that samples ``cfg_req`` = 1, or the 6th
when a synchronizer samples late. Wait for ``cfg_ack`` instead of counting
cycles. ``cfg_rdata`` is also 0 during the acknowledge of a write.

Addresses are byte addresses of 32-bit words and ``cfg_addr[1:0]`` is ignored.
An unmapped address reads 0. A write to an unmapped address or to a read-only
register is acknowledged and has no effect.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 7 13 7 9 14 50

   * - Addr
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - cfg
     - 0x43F0_0000 + N (0x43F0_0040)
     - [31:16] 0x43F0, [15:0] FFT_POINTS
   * - 0x04
     - CTRL
     - RW
     - cfg
     - 0x0000_0005
     - [0] est_enable, [1] fixed_enable, [2] derotate_enable
   * - 0x08
     - FIXED_INC
     - RW
     - cfg
     - 0
     - [17:0] increment used while fixed_enable is 1 (signed, 2^-20 turn per symbol)
   * - 0x0C
     - SCRATCH
     - RW
     - cfg
     - 0
     - [31:0] free for software
   * - 0x10
     - STATUS
     - RO
     - mixed
     - live
     - [0] adc_running, [1] est_busy, [2] dsp_aligned, [3] adc_in_reset,
       [4] dsp_in_reset
   * - 0x14
     - ADC_BURSTS
     - RO
     - adc
     - 0
     - [15:0] start words taken by the ingress
   * - 0x18
     - ADC_MISSING
     - RO
     - adc
     - 0
     - [15:0] descriptors completed as missing, saturating in the ECO level
   * - 0x1C
     - ADC_SPACING
     - RO
     - adc
     - 0
     - [15:0] start words less than 256 cycles after the previous one,
       saturating in the ECO level
   * - 0x20
     - LAST_EST
     - RO
     - adc
     - 0
     - [17:0] inc, [19:18] status (0 pending, 1 estimated, 2 missing, 3 fixed),
       [27:20] tag
   * - 0x24
     - LAST_PEAK
     - RO
     - adc
     - 0
     - [7:0] peak bin k, [11:8] exponent E, [17:12] valid-word count,
       [18] share_low (the peak-share test marked the result missing)
   * - 0x28
     - DSP_BURSTS
     - RO
     - dsp
     - 0
     - [15:0] start words sent on ``dsp_*``
   * - 0x2C
     - DSP_SLIPS
     - RO
     - dsp
     - 0
     - [15:0] realignments of the read side after a slip, saturating in the
       ECO level
   * - 0x34
     - PEAK_SHARE
     - RW
     - cfg
     - 0
     - [3:0] ratio r of the peak-share test, 0 switches it off

Bits not listed read 0. ``ADC_BURSTS`` and ``DSP_BURSTS`` wrap at 2^16. The
error counters ``ADC_MISSING``, ``ADC_SPACING`` and ``DSP_SLIPS`` wrap at 2^16
in the base level (``vologda_cfo_1g4``) of releases 1.4 and 1.4.1 and in
earlier releases. In their ECO level (``vologda_cfo_1g4-meco``) they saturate at 0xFFFF
and hold that value until a reset of their domain clears them to 0, because
software that reads the error counts seldom cannot tell a wrapped count from a
small one. Two missing completions in one cycle at 0xFFFE also give 0xFFFF.

``LAST_EST`` and ``LAST_PEAK`` change together, and only when a descriptor
completes. ``ADC_MISSING`` counts the completions with status missing. All
three change on the completion edge. Counting clk_adc edges from the one that
samples the burst's start word on ``adc_*`` (edge 0):

* A burst that the estimator refused, or that starts while fixed_enable is 1,
  completes at its start word, on edge 2. ``LAST_PEAK`` then reads 0.
* A burst that the estimator accepted completes when its result is written,
  estimated or missing, on edge ``EST_LATENCY`` + 2. ``EST_LATENCY`` is 114,
  184 and 328 at N = 64, 128 and 256. A missing result writes increment 0, and
  ``LAST_PEAK`` shows the result's peak bin, exponent and valid-word count in
  both cases. The accepted start word itself leaves both registers as they
  are, so status 0 (pending) is only their reset value.
* A result is written only while its own burst still holds the descriptor
  (see Where requests meet). A result that is not written changes neither
  register and is not counted.
* A start word sampled on edge ``EST_LATENCY`` of an accepted burst completes
  in the same cycle as that burst's result. ``LAST_EST`` and ``LAST_PEAK`` then
  show the start word's completion, and each of the two counts in
  ``ADC_MISSING`` if it is missing.

``ADC_SPACING`` changes with ``ADC_BURSTS``.

``STATUS`` has no reset value of its own. Its bits are synchronized into
clk_cfg, so each shows its domain's state of a few clk_cfg cycles before.
``adc_running`` is 1 while the write side runs, ``est_busy`` while the
estimator has a burst in flight, ``dsp_aligned`` while the read side is
aligned, and the two ``in_reset`` bits while the clk_cfg domain sees that fast
domain in reset. For clk_adc this lasts until the write side runs again, so
while both fast resets are asserted ``STATUS`` reads 0x18.

Control copies
~~~~~~~~~~~~~~

``CTRL``, ``FIXED_INC`` and ``PEAK_SHARE`` are held in clk_cfg. A write is
acknowledged as soon as the clk_cfg copy is written, and the new value then
travels to the fast domains in the background. The clk_adc domain gets
est_enable, fixed_enable, ``FIXED_INC`` and the ratio r, all four in one
copy that loads on one clk_adc edge, and the clk_dsp domain gets
derotate_enable. The copy reaches a
running fast domain within 12 clk_cfg cycles after ``cfg_ack`` rises, and takes
effect at the next start word that domain handles. A control written that long
before a burst's start word (for derotate_enable, before the start word is
read on the east side; see Latency) therefore applies to that burst.

A write that lands nearer the start word meets it in the clk_adc domain, and
the order is then free: the burst takes either the old copy or the new one,
never a mix of the two. For the ratio r this is decided on the clk_adc edge
on which the estimator accepts the start word. A copy that loads on that edge
or later applies from the next accepted start word on. A result in flight
keeps the ratio of its own start word whatever is written later.

Fast-domain registers
~~~~~~~~~~~~~~~~~~~~~

A read of a fast-domain register takes a snapshot of that register in its own
domain, so all bits of the value come from the same fast-clock cycle. The
request is registered in clk_cfg on the edge after the one that first samples
``cfg_req`` = 1, and then passes a two-flop synchronizer into the fast domain.
The snapshot is taken on the following fast edge. Counting the rising edges of
the fast clock from the first one after the registering clk_cfg edge, this is
edge 3, or edge 4 when the first synchronizer stage misses the request on
edge 1. The read returns the value that the register held just before the
snapshot edge.

The snapshot therefore falls in a window from 2 to 4 fast-clock cycles after
the registering edge, which comes one clk_cfg cycle after the edge that first
samples ``cfg_req`` = 1. With clk_cfg at 100 MHz and the fast clocks at
1.4 GHz, the window lies 11.43 to 12.86 ns after that first edge (11.6 to
13.2 ns at 1.25 GHz). While the domain runs, a change of the register reaches
the read as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register changes on
     - Value read
   * - Edge 2 or earlier
     - Includes the change
   * - Edge 3
     - Either value, because the order of the change and the snapshot is free
       inside the window
   * - Edge 4 or later
     - Never includes the change, even when it comes before ``cfg_ack`` rises

``DSP_BURSTS`` changes on the clk_dsp edge that launches a start word on
``dsp_*``, and ``ADC_BURSTS`` and ``ADC_SPACING`` on the clk_adc edge after the
one that samples a start word on ``adc_*``. A start word that leaves on edge 4
or later, or enters on edge 3 or later, is therefore not in the value read.
``LAST_EST``, ``LAST_PEAK`` and ``ADC_MISSING`` change on the completion edges
given under Register map.

Resets
------

Each reset pin is asserted asynchronously and released in step with its own
clock. Each can be asserted alone, at any time. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_adc_n``
     - West words are dropped. Exact words still leave on up to 5 clk_dsp
       edges after the pin falls, or 6 when the running level's synchronizer
       samples late. After that nothing leaves, and every word still in the
       delay line is lost. ``STATUS.adc_running``
       falls and ``adc_in_reset`` rises. ADC_BURSTS, ADC_MISSING, ADC_SPACING,
       LAST_EST and LAST_PEAK read 0.
     - The first west word taken is the one sampled on the 10th clk_adc edge
       after the release (the 11th if the release falls close to an edge).
       Every descriptor is cleared before that. From that word on, words are
       written invalid until a start word arrives, so a burst cut by the reset
       is dropped. The east side realigns and sends nothing until it reads
       that start word. The first burst after the reset gets the controls
       described below the table.
   * - ``rst_dsp_n``
     - ``dsp_valid``, ``dsp_start``, ``dsp_tag`` and ``dsp_data`` are 0 from the
       first clk_dsp edge after the pin falls, so no word is sent or counted
       there. DSP_BURSTS, DSP_SLIPS and ``dsp_aligned`` read 0
       and ``dsp_in_reset`` reads 1. The write side and the estimator go on.
     - The read side aligns about 4 clk_dsp cycles after the release and
       sends nothing until it reads a start word, so a burst that was leaving
       is dropped and the next burst leaves whole. derotate_enable is
       reloaded as described below the table.
   * - ``rst_cfg_n``
     - ``cfg_ack`` stays 0 and requests are ignored. The fast domains keep
       their control copies and go on.
     - ``CTRL``, ``FIXED_INC``, ``SCRATCH`` and ``PEAK_SHARE`` hold their
       reset values, which are sent to both fast domains and reach them within
       12 clk_cfg cycles after the release, as a written copy does after
       ``cfg_ack`` rises. The peak-share test is switched off from the first
       start word after the new copy lands.
       Results in flight keep their own ratio. The fast-domain counters are not
       reset.

A fast reset returns that domain's control copy to the defaults (est_enable 1,
fixed_enable 0, ``FIXED_INC`` 0 and r = 0 for clk_adc, derotate_enable 1 for
clk_dsp), whatever ``CTRL``, ``FIXED_INC`` and ``PEAK_SHARE`` hold.
``PEAK_SHARE`` itself keeps its value, and a result in flight at a clk_adc
reset is lost with its burst. The copy is reloaded from
clk_cfg 2 to 6 clk_cfg cycles after the reset pin rises. A burst whose start word
the domain handles before the reload takes the defaults. A burst that starts
on the west port in that window therefore goes to the estimator whatever
``CTRL`` holds, a burst accepted in that window is judged with r = 0, and one
read on the east side in that window is derotated even while derotate_enable
is 0.

A burst that starts after a fast reset has the same latency as before it, to
within one cycle.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the flip-flops
   * - func
     - 0
     - 0
     - clk_adc, clk_dsp and clk_cfg
   * - shift
     - 1
     - 1
     - scan_clk everywhere. clk_adc and clk_dsp run only the clock
       controllers' own flip-flops.
   * - capture
     - 1
     - 0
     - clk_adc and clk_dsp as two pulses per request from their controllers,
       clk_cfg as the tester gives it

In functional operation keep ``test_mode``, ``scan_en`` and ``test_capture``
at 0. In capture mode each fast clock's controller synchronizes
``test_capture`` and, on its rising edge, passes exactly two pulses of its own
fast clock. The two controllers run independently, so paths between clk_adc
and clk_dsp are not tested at speed.

Tester protocol
~~~~~~~~~~~~~~~

The tester keeps the free-running clk_adc and clk_dsp going in every mode, and
follows these rules so that no clock gets a runt pulse.

* ``scan_en`` changes only while ``scan_clk`` and ``clk_cfg`` are low and no
  capture is in progress.
* While ``test_mode`` is 1, ``clk_cfg`` is held low except for exactly one
  pulse per capture request, given after both fast controllers have sent
  their pulses.

One capture then runs as follows:

1. Shift the chains with ``scan_en`` = 1 and ``scan_clk`` pulses, and end with
   ``scan_clk`` low.
2. Lower ``scan_en``.
3. Raise ``test_capture`` and hold it high for at least 20 ns. Each controller
   sends its two fast pulses within that time.
4. Give one ``clk_cfg`` pulse.
5. Lower ``test_capture`` and hold it low for at least 20 ns, so that the next
   rising edge is seen.
6. Raise ``scan_en`` and shift the result out while the next pattern shifts in.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - A register written while the hardware updates it
     - Cannot happen. The hardware never writes ``CTRL``, ``FIXED_INC``,
       ``SCRATCH`` or ``PEAK_SHARE``, and writes to the registers it updates
       are ignored.
   * - Two control writes close together
     - The clk_cfg copy takes both in order. A fast domain may skip the
       earlier value, and it always ends with the later one.
   * - A counter or ``LAST_EST`` read while it changes
     - You get a value it held between the request and the acknowledge. Two
       registers read one after the other, such as ``LAST_EST`` and
       ``LAST_PEAK``, may belong to different bursts.
   * - A control change in mid-burst
     - The burst keeps the controls it took at its start word. A start word
       handled in the cycle that the new copy arrives may take either value.
   * - A start word less than 256 cycles after the previous one
     - Counted in ``ADC_SPACING``. The earlier burst ends there. The later
       burst is accepted by the estimator only under the acceptance rule
       (see Controls and estimate status), and is otherwise completed as
       missing, or as fixed while fixed_enable is 1.
   * - A start word inside the previous burst's head window
     - The earlier window takes zeros from that word on and counts only its
       own valid words, so it may fall below N/16 and be missing. The later
       start is a spacing error as above.
   * - A descriptor reused after spacing errors
     - There are four descriptors, used in turn, one per start word. If the
       fourth start after a burst comes before that burst's start word is read
       on the east side, the later start takes the descriptor, and the earlier
       burst leaves with the later burst's tag, and with its increment only if
       that is already complete (else 0). A result is written only while its
       descriptor still holds the burst that produced it, so the earlier
       burst's result never lands once the later start has taken the
       descriptor, whether the estimator accepted, refused or fixed the later
       burst. The read on the east side comes 10 clk_dsp cycles before the
       start word leaves (see Latency). If the descriptor changes within 10
       cycles of that read, the tag and increment that the earlier burst takes
       are not defined, and only its valid, start and length are.
   * - ``rst_cfg_n`` during a transfer
     - The transfer is dropped and ``cfg_ack`` stays 0. A request still high
       when the reset ends is served after the release as a new transfer. No
       register has a side effect on access, so serving it again is harmless.
   * - A fast reset during a control transfer
     - The clk_cfg copy is already written and the write acknowledged. The
       transfer to that domain is abandoned and repeated once its reset ends.
   * - A fast reset during a register read of that domain
     - The read is abandoned and returns the reset values (0). If the reset
       reaches the fast side after it has acknowledged the snapshot, the read
       can still return the snapshot taken before the reset.
   * - A read of a domain in reset
     - Returns that domain's reset values (0) without waiting for the domain.
       A read whose request is first sampled 3 or more clk_cfg cycles after
       the reset pin falls returns 0. One sampled earlier may return either
       the last values or 0.
   * - A register access in the first cycle after a reset ends
     - After ``rst_cfg_n`` the port takes requests from the third clk_cfg edge
       after the pin rises, the first edge after the reset synchronizer, and
       serves them normally on the default register values. A request held
       across the release is taken on that edge, and acknowledged as Register
       port describes. After a fast reset, a read of that domain returns 0
       until the clk_cfg domain sees the reset end, a few clk_cfg cycles later,
       and the live values after that. A control write is acknowledged at once
       and reaches the domain after its reload.
   * - A start word in the first cycles after ``rst_adc_n`` is released
     - Dropped with the rest of its burst if it comes before the first word
       taken (see Resets). A start word from then on opens a burst.
   * - A start word read in the first cycles after ``rst_dsp_n`` is released
     - A start word that reaches the read address before the read side has
       aligned is skipped with its burst. A start word read after the
       alignment leaves whole, whether it was written before, during or after
       the reset.
