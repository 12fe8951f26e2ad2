Formal proofs of the 1.1 top and of the peak-share ECO
======================================================

Two register-by-register proofs were added beside the unit proofs of release 1.1
(``make release-proof``). The first proves the top of 1.1 equal to the top of
1.0 with the three gated units cut out. The second proves the RTL of the
peak-share ECO (release 1.2) equal to 1.1 while the ratio r of ``PEAK_SHARE`` is
0, as the Vologda-CFO interface, section Peak-share test, requires.

Method
------

Both proofs cut every register and latch. Each register bit of the candidate is
paired by name with one of the golden RTL, and the pair shares one present
value, free in the step. The proof then shows, for every value of the inputs
and of that shared state, that both sides give equal outputs and equal values
on every input pin of every register pair (data, clock, enable, asynchronous
load, and the data of a latch while it is open). Register types and reset
values must match as well. Because equal pins give equal next states, this one
step covers every later step from a common start, in any order of clock and
input events. The scripts are ``tests/release/top_proof.py`` and
``tests/eco_proof/run.py``, with the cut in ``tests/release/state_cut.py``. A
cover task then reaches three edges of the first clock of the uncut pair under
the same assumptions, so the assumptions do not rule out every run.

A first attempt at the top used the unit proofs' k-induction at depth 4 on the
same cut. It did not finish: after 900 s the base case was still at step 1 and
the induction at step 3, because the solver had to show each pair of identical
multipliers equal from two separate copies of their registers. The cut step
shares those registers, so both copies of the logic become one.

The 1.1 top
-----------

The side ring, burst table and ingress are cut at their pins (the proofs of
``make release-proof`` cover them, with scan_en held at 0). So are the nine
delay-line and two bin macros, whose pins are the same in both releases. Their
outputs are shared inputs of the proof and their inputs are compared. Every
other module of the top is kept and paired. The 1.1 units' scan_en pins are
compared with the 1.0 top's scan_en, which is left free with test_mode and
every clock and reset.

=======================  ==========================================================
Item                     Count
=======================  ==========================================================
Cut instances            14 (3 units, 11 macros), 129 input ports compared
Register and latch bits  9,349 paired, none without a partner
Register pins compared   18,722
=======================  ==========================================================

``make release-proof`` at tree c2391b2baa97 (commit 36886dc)::

    release-proof: 3 passed, 0 failed
    release-proof: vologda_cfo: proof PASS in 23 s
    release-proof: vologda_cfo: three clock edges covered in 30 s
    release-proof: vologda_cfo: PASS

The whole target took 8 min 4 s, of which the side ring took 363 s.

The bad input ``tests/release/top_wrong_scan_pin.patch`` gives the burst table
test_mode for its scan_en. ``make release-proof-bad`` failed it in 35 s at
``u_burst_table.scan_en``, after the side ring's bad input had failed in 119 s.

The peak-share ECO at r = 0
---------------------------

The patched RTL was the copy that ``make eco-src`` makes with ``eco/rtl.patch``,
at tree 8819608a077c. Each unit is proved at the top's 64 points, with every
module under it kept and only the bin macros cut. The top of 1.2 is proved whole
against the top of 1.1, macros cut. The ratio is held at 0 as follows.

=================  ==================================================================
Unit               Ratio at 0
=================  ==================================================================
cfo_peak_search    share_ratio tied to 0
cfo_estimator      share_ratio tied to 0
cfo_burst_table    result_share_low tied to 0
cfo_regfile        No write to word 13 (``PEAK_SHARE``) in any step, and
                   adc_last_peak[18] = 0, which the burst table proof gives
vologda_cfo        No write to word 13 in any step
=================  ==================================================================

The registers that only 1.2 has either start at 0 and must load 0, which is the
invariant that closes the step, or start free. Bit 18 of ``LAST_PEAK`` is held
the same way, in 1.1 too, where every load writes 0 to it.

=================  ================================================================  ========
Unit               Held at 0 and must load 0                                         Free
=================  ================================================================  ========
cfo_peak_search    frame_ratio, digit_low, digit_high, share_carry, share_low        76 bits
cfo_estimator      accept_ratio, res_share_low and those of the peak search          76 bits
cfo_burst_table    result_peak[18], last_peak[18]                                    none
cfo_regfile        peak_share, bits 23 to 20 of the control copy (held and fast)     none
vologda_cfo        all of the above                                                  76 bits
=================  ================================================================  ========

The free bits are frame_sum, frame_carry, frame_serial, frame_top, share_count,
share_history, step_stage, step_bits, step_peak and digit_peak of the peak
search. The new outputs share_low, res_share_low and adc_share_ratio are
compared with 0.

``make eco-proof``:

=================  ====================  =============  ======  ======
Unit               Register bits paired  Pins compared  Proof   Cover
=================  ====================  =============  ======  ======
cfo_peak_search    562                   1,124          2 s     3 s
cfo_burst_table    274                   548            1 s     2 s
cfo_regfile        279                   558            2 s     3 s
cfo_estimator      5,846                 11,692         20 s    25 s
vologda_cfo        11,472                22,968         63 s    60 s
=================  ====================  =============  ======  ======

::

    eco-proof: 5 passed, 0 failed

The whole target took 3 min 35 s, and 2 min 54 s on a later run. ``tests/eco_proof/share_low_set.patch``
starts the serial share test at share_low = 1, and ``make eco-proof-bad``
failed it in 3 s at ``share_low[0].D (held at 0)``. Two of the register file's
assumptions were also dropped in turn, outside make. Without the write
assumption the proof failed at bit 23 of the control copy, and with writes of 0
to word 13 allowed it failed at ``u_adc_ctrl.dirty_reg``, because such a write
starts a copy of the controls that 1.1 does not make. Without adc_last_peak[18]
= 0 it failed at ``u_adc_status.snapshot_reg[18]``. ``PEAK_SHARE`` = 0 alone is
therefore not enough for register equality, and the proof assumes that word 13
is never written.

What is not covered
-------------------

* The proofs start from a common state. The registers that only 1.2 has start at
  0 or free, so their values after power-up, before the first frame has passed
  the peak search with r = 0, are outside the proof.
* Scan shift is covered only as wiring. The unit proofs of the side ring, burst
  table and ingress hold scan_en at 0, so the equality of the 1.1 top with 1.0
  rests on scan_en = 0 as well.
* The macros are compared at their pins, not in content. Constant unknown bits
  of the front end, such as those of an array read out of range, read the same
  on both sides.
* The ECO proof covers r = 0 only, at 64 points.
