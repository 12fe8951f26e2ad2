Release 1.4.1: the east-port fixes, laid out again
===================================================

Release 1.4.1 mends two east-port defects of release 1.4's RTL, in both
levels, and brings them into a new layout from synthesis on, at release 1.4's
outline, pins, pin order, macro places and spare plan. The metal-only ECO level
is made again on the new base. The clean-checkout ``make signoff
SIGNOFF_FLAGS=--record`` of 3201b6b, in a clone beside the locked files, gave
SIGNOFF PASS for ``vologda_cfo_1g4`` (28 checks) and for
``vologda_cfo_1g4-meco`` (30 checks, frozen and faults among them), with
``signoff/pending`` empty, and the whole make, every own check and its bad
inputs included, exited 0 in 67 minutes (runs/excerpts/signoff_release_1_4_1.txt).
``signoff run --release`` on those results then passed for both levels
(section Release runs).

The defects
-----------

* A realignment one or two clk_dsp cycles after the read side had read a start
  word sent that burst twice, and ``DSP_BURSTS`` counted it twice. After
  clk_dsp gains on clk_adc, the reload sets the read address up to two entries
  behind entries already read, and the derotator opened a burst at the start
  word read again. The read side now keeps the entry after the last one read
  live, and reads an entry up to half the ring behind it with the live flag
  low (Vologda-CFO specification, section Resets and alignment).
* The east output registers took ``send_valid``, which the synchronous reset
  clears on the edge where it is first seen, so the first clk_dsp edge after
  rst_dsp_n fell still launched a word. They now take ``send_valid`` and not
  the reset, as do the lanes' output registers.

The datapath unit benches' whole-block bench has three new runs at 714 ps
(``make unit``): forward and backward slip sweeps of 38 trials, and rst_dsp_n at
ten points of a clk_dsp cycle. Run on release 1.4's RTL (``run.py --rtl`` on
875ee47's sources) and on this release's:

====================================  ===========================================  ==========
Run                                   Release 1.4's RTL                            1.4.1
====================================  ===========================================  ==========
slip_forward, clk_dsp phase 0.21 ns   fail: bursts 0x11 and 0x13 sent twice        pass
                                      (realignment 1 and 2 edges after the read)
slip_backward, phase 0.53 ns          pass (2 bursts lost, as the rule allows)     pass
dsp_reset, phase 0.29 ns              fail: a word on the first edge in 10 of 10   pass
                                      trials, a start word in the first
====================================  ===========================================  ==========

The forward sweep realigned at every distance from -8 to +11 edges from the read
of a start word but -1 and 0, which it stepped over, and the backward sweep at
every distance from -8 to +7; each run checks that 1 to 6 after the read and
some of 0 to -3 before it are reached. On this release's RTL the forward run
left 29 bursts whole and cut 11, with 40 start words sent and counted in
``DSP_BURSTS``; the backward run left 31 whole, cut 7 and lost 2, whose start
words lay in skipped entries.

``make gate-proof`` and ``make eco-proof`` prove the clk_dsp gates against
release 1.3's derotator and the peak-share ECO against release 1.1. Both failed
on the fixes, which change function on purpose, and now apply the fixes to the
golden side first (``tests/gate_proof/east_port_1_3.patch``,
``tests/eco_proof/east_port_1_1.patch``), after which both pass, and their bad
inputs still fail.

A throwaway RTL run that pulled rst_adc_n across one clk_adc cycle at three
clk_dsp phases saw the last exact word leave on the 4th or 5th clk_dsp edge
after the fall, the 5th when the first clk_dsp edge after the fall comes before
the first clk_adc edge; the interface's bound of 5, or 6 with a late
synchronizer sample, rests on that run and the count through the running
level's synchronizer. The run was not kept.

Base
----

Sign-off's figures, against release 1.4's clean run of 3451164:

=========================================  ==============  ==============
Figure                                     Release 1.4     Release 1.4.1
=========================================  ==============  ==============
Setup at SS, func and capture              +11.1 ps        +12.4 ps
Hold at FF, every mode                     +9.8 ps         +9.5 ps
Hold at SS, every mode                     +21.5 ps        +26.6 ps (shift)
Skew, registers (sign-off)                 36.3 ps         32.3 ps
Insertion delay (sign-off)                 284.7 ps        287.3 ps
Power under the workload                   58.662 mW       58.898 mW
Synthesized cells                          60,152          61,275
Placed instances                           65,591          66,593
Standard-cell area                         10,044.1 um2    10,168.6 um2
Utilization at global placement            56.8%           57.29%
Wire length                                344,422 um      344,338 um
IR drop                                    1.38%           1.37%
=========================================  ==============  ==============

Power rose by 0.236 mW and stays 0.10 mW inside the budget of 59.0 mW. By
class (``make power-breakdown``), logic rose by 0.297 mW (49,006 cells against
47,905) and the clock tree by 0.094 mW, and repair buffers fell by 0.177 mW.
The fixes themselves add one AND2 on the derotator's send and the read side's
first_unread register and compare. ``make synth`` at 875ee47, run for this
record, gave 60,163 cells, where this release's sources give 61,286: by unit,
u_estimator +733, whose RTL did not change, u_derotator +282, u_read_align +29
and u_phasor +12. So most of the rise is synthesis mapping unchanged logic
otherwise, which was not pursued further.

ECO level
---------

The first clean run of this release (f829d93) signed off the base but not the
ECO level, which read -18.2 ps at SS on 10 endpoints of ``ADC_MISSING`` (-56.4
ps in all):

=================================================  ===============  =================================
Edit                                               Routed setup     Cause
=================================================  ===============  =================================
Release 1.4's edit on the new base (f829d93)       -18.2 ps         bits 13 to 15: the all-ones
                                                   (sign-off)       compare in each leg, seven gates
                                                                    from QN, and 14 loads on QN[12]
                                                                    (296 ps slew); bits 0 to 6: the
                                                                    reset on OA211's B, not taken
Select gated with the compare, next[1] from B or   +12.4 ps         kept
C (3201b6b)                                        (sign-off)
=================================================  ===============  =================================

The compare of Q[15:10] now gates the carry's select (s = c & ~all ones, from
spare AND2 and NAND2 in place of the carry's buffer and inverter), and each
rebuilt bit's leg is QN[i] ^ (Q[i-1:10] all ones). The compare's two NOR3
groups are the forcing term's. Bit 1's D gate is an OA211 with the reset tree
on B, and next[1] is now rebuilt from its other inputs for B as for C
(Vologda-CFO specification, section Saturating counters). The level's worst
path is the base's, +12.4 ps in the FFT. The counters' D pins read +22.9 ps at
worst (``ADC_MISSING`` bit 12), by OpenSTA on sign-off's SS parasitics of the
level.

=========================  =================  ==================
Figure                     Base               ECO level
=========================  =================  ==================
Setup at SS, func/capture  +12.4 ps           +12.4 ps
Hold at SS, every mode     +26.6 ps (shift)   +26.6 ps (shift)
Hold at FF, every mode     +9.5 ps            +9.5 ps
Skew, registers            32.3 ps            32.1 ps
Insertion delay            287.3 ps           287.3 ps
Power under the workload   58.898 mW          58.900 mW
Wire length                344,338 um         346,012 um
=========================  =================  ==================

Sign-off's frozen check, from the base's routed DEF: 0 cells removed, 0 moved,
and 190 nets rerouted, with its four items passed. The level used 92 of the
1,342 spare cells, in 11 of the 61 modules, and left 1,250 (``make
spare-usage``): 64 from the half-pitch modules over the register file and
burst table and 28 from the lattice's; 56 in clk_adc ground, 28 in clk_cfg
ground and 8 in clk_dsp ground. The spare cells' row of the level's power table
gives 0.165 uW of leakage and 0.008 uW of internal and switching power. The
saturation case passed on the level's routed netlist and failed on the base's,
as it must. ``runs/layout_meco.png`` rings the used spares.

Release runs
------------

``signoff run signoff/vologda_cfo_1g4.toml --release`` and the same for
``signoff/vologda_cfo_1g4_meco.toml``, each with ``-j 7`` and its own
``--out``, on the clean checkout's results after its recorded run
(runs/excerpts/release_run_1_4_1.txt):

==========================  ============  =====================================
Level                       Verdict       Checks
==========================  ============  =====================================
``vologda_cfo_1g4``         SIGNOFF PASS  29 passed: goals 5 of 5, record 18 of
                                          18, lock 3 of 3
``vologda_cfo_1g4-meco``    SIGNOFF PASS  31 passed: goals 5 of 5, record 18 of
                                          18, faults 1 of 1, frozen 4 of 4
==========================  ============  =====================================

What failed and what was not done
---------------------------------

* The first clean run (f829d93) ended with the ECO level's own timing check
  and sign-off's slack check failed, as above; the base passed.
* Power is 0.10 mW inside its budget, after a rise that comes mostly from
  synthesis of unchanged logic; no recovery was tried.
* The forward slip sweep steps over realignments at -1 and 0 edges from the
  read of a start word at the phase it runs.
* The mutant draw of both levels numbers its survivors as release 1.4's did
  (base 95, 106 and 110; ECO level 95 and 107); not re-examined.
