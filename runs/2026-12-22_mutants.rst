Mutants of the first passing testbench
======================================

The sign-off command's mutant check was run on the RTL with the first passing
testbench (nine runs), and again after the runs were extended. Each mutant
flips or sticks one bit of one operator, condition, constant or register.

=================================  =====================  =====================
Draw                               Nine runs              Eleven runs
=================================  =====================  =====================
All modules (30, at least 85%)     26 caught (86.7%)      30 caught (100%)
Control logic (20, at least 70%)   15 caught (75%)        16 caught (80%)
=================================  =====================  =====================

Both runs passed the check's bars. Every survivor of the first run was
reproduced from its command file, and the bench gained a test for each one
that the ports can show:

* A realigned read side (mutants 1 and 4) had no run, because the clocks ran at
  one frequency. The slip run steps clk_dsp forward and back in mid-burst and
  checks DSP_SLIPS, the cut of the leaving burst and the bursts after it.
* ADC_MISSING never passed 127 (mutant 10). The gaps run ends with 130 missing
  bursts at 104-cycle spacing.
* The test-mode selects (mutants 19 and 96) had no run. The test_modes run
  captures two clk_adc pulses on a held start word and gives one scan_clk pulse
  in shift, and reads the effects at the register port.

Four survivors remained after the second run. The bench was not changed to hide them, and no test at
the ports catches them in the runs that were tried:

======  ==============================================  ==============================================
Mutant  Change                                          Why no run shows it
======  ==============================================  ==============================================
94      cfo_refine.sv:139, b_re loads every cycle       It reloads the same bins, which stay unchanged
                                                        from step 4 to their use at steps 6 and 8.
103     cfo_refine.sv:203, denominator_zero loads       den is set at steps 11 and 12 and read at
        every cycle                                     step 26, so every reload gives the same value.
105     cfo_refine.sv:100, bin RAM B read while idle    Only the RAM's pins change between a reset and
                                                        the first refinement; each word used is read
                                                        again in steps 0 to 2.
======  ==============================================  ==============================================

Mutant 106 (cfo_status_crossing.sv:120, the snapshot follows the counter
until clk_cfg takes it) survived both runs above. The interface then promised
only a value held between the request and the acknowledge. It now states the
fast-clock window in which the snapshot is taken, and the regs run aims reads
of ADC_BURSTS and DSP_BURSTS so that a start word passes the port after the
window and before the acknowledge. The mutant lags by about three clk_cfg
cycles and fails regs eight times; the clean RTL passes every run. A third
mutant run (commit after 4ae4c2d, with the aimed reads) caught 30 of 30 and
17 of 20 in control logic.

The realigned latency after the forward clock step was 389 cycles at every clk_dsp phase tried,
one cycle below the 390 or 391 of normal operation; the limits judge the
workload run, whose latency was 390 with no spread.

Runs: ``signoff run signoff/vologda_cfo.toml --only mutants`` at commits
945ae66 (nine runs) and 4ae4c2d (eleven runs); 198 s each.

The last three survivors
------------------------

Mutants 94, 103 and 105 of the draw all lie in ``cfo_refine.sv``. They were
reproduced from the command files of ``signoff run signoff/vologda_cfo.toml
--only mutants`` at commit 0d4874d. The RTL and the sign-off draw were left as
they are.

Mutant 105 sticks ``running`` at 1 in the read enable of bin macro B, so the
refinement reads word (bin - 1) of that macro in every cycle from a reset to
its first start, whenever that word lies in the upper half. The FFT writes
every bin of the next burst in that time. From the all-ones start of the
mutant runs, bin powers up as 63, and the read of word 30 met the write of bin
62 in every run. The model returned the old word, which nothing used, so no
run failed. The specification already forbids this (section Memories, the
bins are read after the last write, so a read never meets a write to the same
word), and the bin macro's model in ``macros/`` now stops the run when one
clock edge reads and writes the same word. The check starts at the first edge
with both ports idle, because the enables hold their power-up values until
the reset reaches them. Every run of the mutant now ends at its first
burst::

    [570000] %Error: fakeregfile_64x64.sv:37: Assertion failed in vologda_cfo_tb.dut.u_estimator.u_bin_ram_high.u_macro: read and write of word 30 in the same cycle

From a start of zeros the same mutant reads word 31 and fails in the same
way. The clean design passes every check that uses the model:

============================================  ======================  ==========
Check with the new model                      Starts                  Result
============================================  ======================  ==========
Bench on the RTL, twelve runs (2d9a57d)       zeros, ones, 3 random   60 of 60
Bench on the synthesized netlist              ones, 3 random          48 of 48
Bench on the routed netlist                   ones, 3 random          48 of 48
Mutant 105 on the mutant bench (0d4874d)      ones                    11 of 11 fail
Four-state reset check, RTL and routed        X                       pass
Capture-pulse check, RTL and routed           X                       pass
Scan shift, placed netlist                    X                       pass
Estimator unit bench, 64, 128 and 256 points  4, 2 and 2 seeds        pass
============================================  ======================  ==========

The netlist runs used the synthesized and routed netlists of the last whole
sign-off run, built as sign-off builds them, with the new model in place of
the old one. The delay-line macro's model has no such check, because its
ports run on two clocks and the read address trails the write address by 378
words.

Mutants 94 and 103 only load a register in more cycles than it needs.
``b_re`` (B = 2 X0 - Xm - Xp) loads in every cycle instead of step 5, and
``denominator_zero`` in every cycle instead of step 13. B is used in steps 6
and 8, and the flag in step 26, and the values that they are formed from
(``bin_re`` and den) do not change between the load step and the use. Neither
mutant changes a port or a macro pin, and their only cost is the switching of
the 18 flip-flops of B, or of the one flag, while the gated estimator runs. The
specification states no rule on when internal registers load, and none is
proposed, because no port or model could check it.

Both were therefore proved to change no output of ``cfo_refine`` at POINTS =
64. The equivalence tool gave no answer (exit 2) in every mode tried, with the
mutant's netlist against the original RTL. It found no relation between the
registers, because B and the flag differ between the designs in the cycles
where nothing reads them. Its runs are listed in the tools notes (Tools,
section Refinement mutants). The proof was then made with the open formal
tools (SymbiYosys and Yices) by ``make refine-mutants``. The original and the
mutant start from one power-up state with the reset held at the first edge,
then take any inputs, further resets included, and their five outputs must
agree in every later cycle. The induction closes at depth 3 with helper
assertions that are proved with it: the step stays within its reachable
values, every other register is equal in both designs, and B and the flag
equal their formula from the load step to the use. The Booth modules are left
free, the same in both designs for the same inputs, so the proof holds for any
product logic. A cover shows a whole refinement under the same assumptions:

::

    refine-mutants: mutant 94: proof PASS
    refine-mutants: mutant 94:     reached cover statement refine_pair._witness_.check_546 at refine_pair.sv:122.7-122.40 step 30
    refine-mutants: mutant 103: proof PASS
    refine-mutants: mutant 103:     reached cover statement refine_pair._witness_.check_546 at refine_pair.sv:122.7-122.40 step 30
    refine-mutants: 2 passed, 0 failed

The proofs took 4 s each and the covers about 2 minutes each. ``make
refine-mutants-bad`` runs the same proof on mutant 105, which fails at step 2
of its trace on ``assert (gold_enable_b == mutant_enable_b)``. Mutants 94 and
103 stay survivors of the sign-off draw, because the command's own proof gives
up on them after its time limit, and this proof is the reason that they need
no test.

=================================  =====================  ==============================
Draw                               Before (eleven runs)   After (twelve runs)
=================================  =====================  ==============================
All modules (30, at least 85%)     30 caught (100%)       30 caught (100%)
Control logic (20, at least 70%)   17 caught (85%)        18 caught (90%)
=================================  =====================  ==============================

The after column comes from the whole sign-off run of commit c7b7b40 (run with
``--record``), which also replaced one mutant of each draw as proved
equivalent and left 94 and 103 as the only survivors. Its gate-level
simulation passed all 24 items with the new model. The formal proof was not
run at 128 and 256 points.
