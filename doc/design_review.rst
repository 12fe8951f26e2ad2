Vologda-CFO design review
=========================

Findings R1 to R10 come from the review of the plan that preceded the design
work. Each is a concrete case worked through the plan, and the plan was fixed
as the table says. Cases C1 to C4 come from a second review of the plan against
the requirements, and their fixes are in the Vologda-CFO specification and
interface. D1 is a fault in the plan's fix for R9 that the design work found.
G1 and G2 come from the review of the clock gates of release 1.1 (Vologda-CFO
specification, section Gated groups), which was given the requirements and the
changed plan alone and worked its cases by hand from the plan and the kit's
Liberty, and D2 from the design work on them. E1 to E6 come from the review of
the peak-share ECO of release 1.2 (Vologda-CFO specification, section Release
1.2: peak-share test), given the requirements and that plan alone, and D3 and
D4 from the work on the ECO. H1 to H7 come from the review of release 1.3, the
1.4 GHz grade (Vologda-CFO specification, section Release 1.3: the 1.4 GHz
grade), given the requirements, the locked limits and that plan, with the
routed trial of release 1.2's RTL at 714 ps and its sign-off reports as
evidence. The reviewer timed its cases in sessions of its own on copies of the
trial's sign-off inputs. J1 to J7 come from the review of release 1.3.1's two
clk_dsp gated groups and their proofs (Vologda-CFO specification, section Gated
groups), read against the specification before the layout. That reviewer ran
the proofs, variants of them, the clock-tree stage and one routed layout with
sign-off's power check in copies of its own.

The last column names the test or run that covers each finding. A bench run is
a run of the top-level testbench, named by its ``+test`` value, and a check is
named by its make target. Both are described in the Vologda-CFO
specification, section Verification. A file under ``runs/`` is the record of
a layout or power run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The burst queue fell out of step. A descriptor that arrived after its
       burst's start word was read, or a reset of one fast domain that reset
       one side of the queue's pointers, left descriptors queued, and every
       later burst took the previous burst's tag and increment. At a spacing
       of 384 cycles the start addresses are equal, so no address check saw
       it.
     - serious
     - The queue became the four-entry burst table, indexed by a 2-bit burst
       number kept in the side ring beside the start bit. The tag is written
       at the start word and the result by the estimator, only for the burst
       that it accepted last on that descriptor, so a late estimate cannot
       move to another burst.
     - Bench runs gaps (spacings of 256 and 384), reset_adc and reset_dsp,
       which check the tag and increment of each output burst. Bench run
       reuse (starts closer than 256 cycles, whose fourth takes a descriptor
       before its read while two accepted bursts are in flight on it, after
       the earlier result, or too late for its own result to reach the
       earlier burst, each followed by a clean start at the legal spacing),
       which checks every burst's tag and increment, ADC_SPACING and
       ADC_MISSING. ``make model-test`` (the burst table in the model).
       ``make bench-bad`` (the reuse run fails on a wrong expected tag).
   * - R2
     - A head with about 110 invalid words kept the estimator busy until cycle
       261, so a clean burst at the legal spacing of 256 was refused, got no
       descriptor and lost its tag.
     - serious
     - First a head deadline. Now the head window is counted in cycles (C1),
       the estimator has a fixed latency and accepts by ``ACCEPT_SPACING``,
       which is below 256 at every N, and the tag does not depend on the
       estimate.
     - Bench run gaps, with a clean burst 256 cycles after gappy heads.
       ``make model-test`` (the acceptance rule in the model).
       ``make unit`` (fixed latency of every estimator result).
   * - R3
     - The read side realigned only at the write-pointer wrap. With rst_adc_n
       released at cycle 0 and a burst at cycle 1, it kept its old alignment
       until cycle 389, so words were read twice, read while being written, or
       left after up to 395 cycles.
     - serious
     - The write pointer crosses as a Gray code over 384 states, beside a
       synchronized running level. The read address is loaded in the first
       cycles after either fast reset, then counts freely, and a slip is
       counted and realigned.
     - Bench runs reset_adc and reset_dsp (a start word in the first cycle
       after release, latency of every burst), phase_a and phase_b (other
       clock phases), and slip (clk_dsp stepped forward and back in
       mid-burst, each step counting one slip and cutting the leaving burst).
       ``make unit`` (Gray steps, alignment after each reset alone, slips with
       a slow clk_dsp, and the whole-block bench's slip sweeps, which realign
       1 to 6 edges after the read of a start word in both directions and
       check that no burst leaves twice).
   * - R4
     - Toggle handshakes between clk_cfg and the fast domains depended on the
       parity of earlier transfers. After an odd count, a write during
       rst_dsp_n was acknowledged at once and lost, a status read returned a
       stale snapshot, and rst_cfg_n reloaded the defaults into a fast domain
       or not.
     - serious
     - Four-phase level handshakes, idle at both ends in reset. The controls
       live in clk_cfg and each fast domain reloads its copy after its reset.
       A status read of a domain in reset returns its reset values.
     - Bench runs reset_adc, reset_dsp and reset_cfg (register accesses during
       each reset and in the first cycle after it) and regs (odd and even
       transfer counts). ``make unit`` (register file at three clk_dsp
       phases).
   * - R5
     - After rst_dsp_n pulsed inside a long burst, dsp_valid reopened on a
       middle word. No start word was read, so the phasor and tag were never
       loaded and dsp_data was unknown while dsp_valid was 1. rst_adc_n did
       the same while the sender's burst went on.
     - serious
     - After any reset or alignment, dsp_valid stays low until a start word
       is read. After rst_adc_n the ingress drops words until a start word.
     - ``make xcheck`` (four-state simulation with resets in mid-burst, in
       which no control output may be unknown after reset) on the RTL. Bench
       runs reset_adc and reset_dsp. The same check on the routed netlist
       (``make signoff``), which passed. ``make unit``'s dsp_reset case
       (nothing leaves from the first clk_dsp edge after rst_dsp_n falls, at
       ten points of the cycle).
   * - R6
     - The macro Liberty files carry placeholder power on every clock edge,
       which counts each delay-line macro at about 6.9 mW. With the
       specification's macro power added on top, the macros alone came near
       85 mW against 24.5 mW.
     - serious
     - Sign-off reads a run-time copy of each macro Liberty with its power
       groups removed, and the 2.5 mW and 1.0 mW estimates stand alone. The
       timing tables are unchanged.
     - ``make macro-libs`` (``scripts/macro_liberty.py``), which writes the
       copies and fails on a file without power groups. The drop estimate
       (``make power-estimate``) reads the copies and adds the estimates alone.
       Sign-off power check on the routed design of release 1.0, which read
       24.7 mW of macro power, the 24.5 mW of estimates and the switching of
       the nets that the macros drive (runs/2026-12-22_release.rst).
   * - R7
     - At about 4 W/mm2, more in the band of delay-line macros, one feed point
       per bump on a 40 um pitch read about 4% static drop against 3%.
     - serious
     - Each rail on its own 40 um bump pitch, each feed modelled as the M9
       straps under a 16 um pad, strap widths and pitch sized from the first
       power run, estimator clock-gated between bursts.
     - ``make power-sources`` (every pad wholly over the block on two whole
       M9 straps of its rail). ``make power-estimate`` on the placed design,
       0.93% on VDD and 1.26% on VSS, estimates
       (runs/2026-12-22_power_m9_pitch.rst).
       ``make place-checks`` (both supplies connected). Sign-off power and ir
       checks on the routed design of release 1.0, 1.02% of static drop on
       VDD and 1.24% on VSS (runs/2026-12-22_release.rst). The feed model is stated in the
       Vologda-CFO integration notes, section Power.
   * - R8
     - The 350 ps insertion cap did not close. At SS the pin wire (30 ps), an
       AO22 mux (51 ps) and a clock gate (37 to 50 ps) came before a tree of
       about 300 ps of LVT buffers, about 420 ps in all.
     - serious
     - Budget at SS of 90 ps for the pin and controller and 250 ps for the
       tree. SLVT clock buffers and controller cells, the strongest clock
       gate, trunk on M7.
     - ``make measure``, insertion delay and skew at SS and FF on the
       clock-tree layout of release 1.0: 299.9 ps on clk_adc and 238.6 ps on
       clk_dsp, with register skew of 32.0 ps and 42.4 ps
       (runs/2026-12-22_release.rst). The controllers take 70 to 84 ps on
       clk_adc and 66 to 80 ps on clk_dsp against their 90 ps share, after the
       fix of runs/2026-12-22_worst_paths.rst (97 to 114 ps on clk_adc
       before).
   * - R9
     - Sized from the synthesized area, the core reached 58 to 61% at
       placement, because scan flip-flops are swapped in after the
       floorplan. The macros' 50 ps input hold would add about 4,400 delay
       cells, about a tenth of the instances.
     - serious
     - The core is sized at 54% from the area after scan replacement, taps
       and macros included, at global placement. The macro clock pins are
       clocked before the flip-flops that launch their inputs (corrected in
       D1), and delay cells cover the rest. Instances are counted in the
       routed netlist.
     - First synthesis (runs/2026-12-22_first_synthesis.rst). First
       placement, 54.9% at global placement
       (runs/2026-12-22_first_placement.rst). ``make check-floorplan`` in CI
       and ``make measure`` (utilization at global placement, instance
       count). ``make early`` (taps on every row). The routed design of release
       1.0 holds 64,189 instances, within 5% of the planned 64,000 that the
       first synthesis set (runs/2026-12-22_release.rst).
   * - D1
     - The plan's fix for R9 clocks the macro clock pins later than the
       flip-flops that launch their inputs, which makes hold harder. A macro
       input passes hold when clock offset + clock-to-output + wire delay is
       at least 50 ps of macro hold plus 8 ps of uncertainty. At the FF
       corner a DFFHQNx1_ASAP7_75t_R launches in about 40 ps at a light load.
       With 5 ps of wire and equal clocks the path has 45 ps and falls 13 ps
       short. With the macro clock 30 ps later it falls 43 ps short, on every
       one of the about 800 switching inputs. With the macro clock 30 ps
       earlier it passes with 17 ps to spare.
     - serious
     - The macro clock pins sit on early taps of their register trees and are
       clocked before the launching flip-flops, within the 80 ps skew limit.
       Delay cells make up only what the offset leaves (Vologda-CFO
       specification, section Macro hold).
     - Hold at the fast corner in the sign-off run on the routed design,
       +9.4 ps worst. 18 of the 22 macro clock pins are clocked early; three
       read ports and one write port arrive 8 to 27 ps after their registers,
       and hold repair covers their inputs (runs/2026-12-22_macro_clocks.rst).
   * - R10
     - The 256-point row of the budget counted one point per cycle. The last
       bin leaves near cycle 326, not 450, so 256 points fit the line. Each
       bin macro must then hold 128 bins.
     - minor
     - Budget corrected for 64, 128 and 256 points, now from the RTL's
       pipeline. At 256 points two bins share a macro word through the write
       mask.
     - Estimator unit testbench (``tests/unit/estimator/run.py``), which runs
       at 64, 128 or 256 points, prints ``EST_LATENCY`` and checks every
       result against it. ``make unit`` runs it at 64 points. Bench run
       workload, which prints the estimate-ready cycle.
   * - C1
     - Packing a head's valid words together shifts the phase of the second
       half. At N = 128, 1/64 turn per symbol, with 8 valid words, 1 invalid
       and 8 valid, the two halves of the fourth power are half a turn apart
       and cancel in bin 8. The estimate becomes 7/512 or 9/512, and the
       output drifts a quarter turn every 128 symbols.
     - serious
     - Head words stay at their cycle offset from the start word, with zeros
       for invalid words, and the phase advances by 8 increments every cycle,
       valid or not.
     - Bench run gaps (one invalid word in a head). ``make model-test``
       (review case 1, which also shows the packed head giving 7/512 or
       9/512).
   * - C2
     - An offset within half a bin of the range limit was derotated a quarter
       turn per symbol too far. At N = 128, +0.12422 turn per symbol lies at
       bin 63.6, and the peak bin 64, read as -64 with d = -0.4, gave
       -0.12578.
     - serious
     - k + d is wrapped modulo N into [-N/2, N/2) bins (Vologda-CFO interface,
       section Arithmetic, step 7).
     - Bench run edges (offsets near plus and minus 1/8 and exactly -1/8).
       ``make model-test`` (review case 2 at every N).
   * - C3
     - Clearing the side ring on rst_adc_n while clk_dsp was still reading it
       could pass a start word with another burst's number, so a burst left
       with another burst's tag and increment.
     - serious
     - Running falls first, the read side blanks on its synchronized fall, and
       the ring and descriptors are cleared 6 to 9 cycles after the release,
       at least 6 cycles after running fell.
     - Bench runs reset_adc, phase_a and phase_b (rst_adc_n at different
       clk_dsp phases). ``make unit`` (rst_adc_n alone in the datapath
       testbench). Sign-off crossings check on the routed design, which
       passed (qualified scheme for the ring's entries).
   * - C4
     - In capture, register-file flip-flops got runt or uncounted clk_cfg
       pulses when scan_en changed while clk_cfg was high.
     - serious
     - Tester protocol with clk_cfg low whenever scan_en changes and exactly
       one clk_cfg pulse per capture request.
     - ``make pulses`` (capture pulses, with clk_cfg) on the RTL. Bench run
       test_modes (one capture and one shift under the tester protocol, seen
       at the register port). ``make unit`` (clock controller). Scan shift
       through every chain of the placed and the routed netlist (``make
       scan-shift``). The capture-pulse check on the routed netlist (``make
       signoff``), which passed.
   * - G1
     - The plan did not say that the clear empties a descriptor's count of
       bursts in flight. Read as a control register reset by ``rst``, the
       count would sit behind a gate that no event opens during the reset, so
       a burst accepted before rst_adc_n, whose result never came, would
       leave the count at 1. The next burst on that descriptor would count 2,
       its result would not land, and one burst in four would then lose its
       estimate.
     - serious
     - The clear empties the counts (specification, section Resets, step 3),
       as the RTL of release 1.0 already did. The descriptor gate opens on
       the clear, so the clear reaches the counts.
     - The equivalence proof of release 1.1 against 1.0, which pairs every
       register and so shows the counts' next state unchanged
       (runs/2026-12-23_equivalence_1_1.rst). Bench run reset_adc. ``make
       xcheck`` on the RTL and on the routed netlist.
   * - G2
     - A gate at the leaf delays its flip-flops by the gate's own 36 to 51 ps
       at SS. Balanced against the rest, clk_adc's 299.9 ps insertion delay
       would reach about 351 ps against the 350 ps limit, and unbalanced, the
       skew about 83 ps against 80 ps. The clock budget table still gave the
       figures of release 1.0.
     - serious
     - The gates are swapped to SLVT and kept to about 32 flip-flops each,
       except the completion gate (62). The tree builder balances the gated
       branches, and the budget table gives the figures of the 1.1 layout.
       The three gates first planned on clk_dsp are left out, because the
       balancing against them cost about 0.8 mW of tree power and 32 ps of
       insertion delay there.
     - ``make measure`` on the 1.1 layout: at SS the clk_adc registers arrive
       at most 290.5 ps from the pin and the latest clock pin, a delay-line
       write clock, at 323.5 ps, and clk_dsp at 233.4 ps; skew 36.7 and
       31.2 ps. Sign-off's clock, skew and slack checks on the routed
       design.
   * - D2
     - Sign-off's register check read an array of registers written on
       several gated clocks (the ring's burst numbers, the four descriptors)
       as a memory that it could not map, and failed. The same memories kept
       the mutant check from proving any survivor changeless.
     - serious
     - The four descriptors share one gate, the ring's burst numbers are a
       packed array in each bank, and each ring word's write is decoded once
       for all its flags.
     - Sign-off's register and mutant checks on release 1.1
       (runs/2026-12-23_release_1_1.rst).
   * - E1
     - The plan summed the frame power in one three-operand addition of 38 bits
       a cycle, which synthesis gave about 770 ps with ideal wires. With the
       24 ps setup uncertainty, the flip-flop's setup and the 5% derate that
       is over the 800 ps period, and the ECO cannot size the start cells that
       launch it. The first ECO layout missed it by about 330 ps at global
       route.
     - serious
     - The sum is kept in carry-save form, two full-adder levels a cycle, and
       the product and comparison run serially in three pipeline stages.
     - Sign-off's slack check on the ECO layout and ``make worst-paths`` on
       it (runs/2026-12-23_eco_1_2.rst).
   * - E2
     - The plan spent about 100 of the 110.9 um2 of standard-cell area left
       under the 9,700 um2 target, and its goal of 1,250 added cells would
       allow more than the target. Upsizing cannot be recovered from held
       start cells.
     - moderate
     - The sum is 29 bits at every N, because the FFT scales by 1/N and
       \|z\| <= 2^14 make S at most 2^28 but for rounding (interface,
       Arithmetic, step 5, with a model test at full scale). The area is
       judged by sign-off's figure on the ECO layout, not by the goal.
     - Sign-off's cell-area figure and ``make measure`` on the ECO layout;
       the model's width test in the patched sources.
   * - E3
     - The plan gave no [frozen] table, while its steps remove start cells,
       add clock sinks and rewire scan links.
     - moderate
     - ``signoff/vologda_cfo_eco.toml`` keeps placement, pins, pin order,
       outline and the clock tree, and lists the 25 removed gates and the new
       registers, with the reason.
     - Sign-off's frozen check on the ECO layout.
   * - E4
     - With r = 0 not every 1.1 register behaves as before: a write of 0 to
       0x34 starts a control copy to clk_adc, where 1.1 ignored the write.
     - minor
     - The claim is narrowed to the ports and the readable registers, and the
       formal proof at r = 0 assumes no write to 0x34.
     - ``make eco-proof``, which fails at ``dirty_reg`` when writes of 0 to
       0x34 are allowed (runs/2026-12-23_formal_top_and_eco.rst).
   * - E5
     - The interface's Peak-share test held no recommended ratio.
     - minor
     - The section gives the model's shares, r = 3 and both margins.
     - ``python3 -m model.share`` in the patched sources; the bench's noise
       and worst_bin runs at r = 3.
   * - E6
     - Where requests meet and the Gated groups table still described 1.1.
     - minor
     - Both name ``PEAK_SHARE`` and the 63rd completion register.
     - The documents.
   * - D3
     - The first cone copy took each full adder twice, once for each of its
       two outputs, so two cells drove 120 nets.
     - serious
     - ``scripts/eco_cones.py`` copies a gate once.
     - Sign-off's structure check on the ECO layout.
   * - D4
     - The new registers were created with brackets in their names
       unescaped, so that sign-off found no parasitics on 228 nets that
       reach them.
     - serious
     - The stage escapes the brackets, as the start's registers have them.
     - Sign-off's parasitics check on the ECO layout.
   * - H1
     - Power stays over 59.0 mW. Taking back the trial's threshold swaps and
       its x3 and x4 scan flip-flops on the trial's own netlist saves 0.85
       mW, to 59.96 mW, and the trial's tree already has 211 and 59 leaf
       buffers, so a slew aim saves at most about 0.65 mW.
     - serious
     - Each measure was run through the whole flow and sign-off's power check
       instead of being estimated. The flow repairs without threshold swaps,
       bars x3 and x4 scan flip-flops, gives slack beyond a 10 ps margin back
       for power and aims the tree at 45 ps, which together reached 59.13 mW.
       The 0.13 mW left is listed in signoff/pending after three attempts.
     - Runs t1 to t12 of runs/2026-12-23_release_1_3.rst and sign-off's goal
       ``power_mw`` in the clean-checkout run.
   * - H2
     - The trial's +47.5 ps of setup rests on the repairs that the plan bars.
       With the threshold swaps and upsized flip-flops taken back, the
       trial's netlist misses setup by 19.3 ps at 22 endpoints.
     - serious
     - The plan's settings were run from placement on, not applied to the
       trial's netlist. Repair then sized and buffered the same paths to
       +23.3 ps at the final report, with no RTL change.
     - Run t12 and the clean-checkout run's slack check.
   * - H3
     - The trial fails sign-off's slew check: the port buffer of
       ``scan_in[39]`` drives 228 um of wire to its chain's first flip-flop
       (322.3 ps against 320 ps at SS).
     - serious
     - The ECO stage repairs slew on the final SPEF before sign-off.
     - Sign-off's electrical check on the ECO stage's layout (run e7 and the
       clean-checkout run).
   * - H4
     - Hold at FF reads +7.1 ps in shift at ``scan_in[14]``, under the +8 ps
       aim, and falls further without the threshold swaps.
     - minor
     - Hold is repaired to 12 ps in the flow and topped up to 12 ps by the
       ECO stage on the final SPEF.
     - Sign-off's slack check, hold at FF in every mode.
   * - H5
     - The floorplan check and make measure hold utilization at global
       placement to 54% within 1.5 points, and the grade's netlist fills
       56.4% of the kept outline, so CI would fail.
     - serious
     - The specification gives 56.5% at the kept outline and both checks
       hold it. The requirements' starting utilization of 54% no longer
       holds at this outline, which the README lists as open.
     - ``make check-floorplan`` in CI, ``make measure``.
   * - H6
     - The plan's "at least 74 ps left" on the ports is wrong: the trial's
       east outputs keep +65.7 ps.
     - minor
     - The plan quotes each port group's slack from the routed run.
     - ``make port-slack`` in the clean-checkout run.
   * - H7
     - Figures in the plan and the interface follow the old period or are
       wrong: the snapshot window (11.6 to 13.2 ns, now 11.43 to 12.86 ns),
       3 cycles as 2.4 ns, the read path's 510 ps, the clocks table, the
       tree's leaf counts, the trial's instance count and IR drop, and the
       direction of the tightest crossing.
     - minor
     - Each figure is given for 714 ps or from the run that measured it.
     - The documents.
   * - J1
     - The two gates alone do not close the power budget. On their own routed
       layout with release 1.3's flow sign-off read 59.12 mW: the gated
       registers saved about 0.25 mW, and the repair buffers and the clk_adc
       tree grew by as much with the new netlist.
     - serious
     - The flow's tree skew bound and setup margin were changed on the
       evidence of the runs (specification, Release 1.3.1: power recovery).
     - runs/2026-12-24_release_1_3_1.rst, sign-off goals.
   * - J2
     - The clk_dsp tree was rebuilt around the two gates (146 buffers against 93
       in the reviewer's run, gates two cells below the mux), which made false
       the statement that the gates sit at the leaves of the tree.
     - minor
     - The specification no longer says where the gates sit. Insertion delay
       and skew are measured on the routed layout with the gated branches.
     - ``make measure``.
   * - J3
     - The rule that each gated register keeps its own load condition does not
       hold for ``lane_step`` and tag stages 1 to 4. After a one-cycle reset at
       power-up the tag stages can hold {A, A, B, C, D} until the next start,
       where release 1.3 shifts them to one value.
     - minor
     - The specification states the invariant that each group relies on, and
       that no word is sent before it holds.
     - ``make gate-proof``, with the tag stages compared through the invariant.
   * - J4
     - In the reviewer's run of the clock-tree stage, clk_adc read 352 to 362 ps
       of latency, over the 350 ps limit, with the tree builder's own figures.
       The gates are not its direct cause, but the tree is that sensitive to a
       small netlist change.
     - serious
     - The tree's skew bound of 50 ps stops the padding that took the tree
       late. The insertion delay is read on the routed layout with sign-off's
       SPEF.
     - ``make measure`` in ``make signoff``.
   * - J5
     - The proofs do not cover scan: a copy with the gates' test enable tied low
       still passes.
     - minor
     - None in the proofs. Shift through every gated flip-flop is simulated on
       the routed netlist.
     - ``make scan-shift``.
   * - J6
     - The reset term of both enables is not needed at the ports.
     - minor
     - Kept: it makes the phasor's copies equal to ``phase_step`` from the first
       reset edge, which the register-by-register proof uses.
     - ``make gate-proof``.
   * - J7
     - The proofs' cover shows a gated register loading after reset, never a tag
       leaving on the east port.
     - minor
     - None in the proofs. Every bench run checks the tag of every burst that
       leaves.
     - Bench runs workload and reuse.
   * - K1
     - The first saturating edit ORed saturate into every next bit and took
       next[1], the latest net of each counter's logic (736 to 840 ps at
       SS), through an AND4x1 driving 16 OR2s: every bit of the three
       counters missed setup, the worst by 198 ps on the routed layout.
     - serious
     - ``ADC_SPACING`` and ``DSP_SLIPS`` hold by gating their enable net with
       the all-ones compare, off the carry chain. Only ``ADC_MISSING`` keeps
       the OR at D, with next[1] entering last through an AND2x2 for each
       half of its bits.
     - ``make meco`` (routed timing), sign-off's slack check on
       ``vologda_cfo_1g4-meco``.
   * - K2
     - The stage routed and wrote levels whose edit missed setup by 191 and
       372 ps, with nothing to stop it before sign-off.
     - serious
     - ``make meco`` fails where the final step's extraction of the routed
       level shows negative setup or hold slack.
     - ``make meco`` (meco-timing).
   * - K3
     - Spares near the counters fall short: one counter's 16 OR2s came from
       modules up to 23 um away, and the plan claimed a status register lies
       within about 10 um of two modules.
     - minor
     - The enable gate takes the step-1 counters' OR2s away, so the 16 OR2s of
       ``ADC_MISSING`` take the nearest modules, in the order of their slack.
       The claim is replaced by the measured distances in the run record.
       The control lattice still follows the register file and the burst
       table: the cells of ``u_ingress`` and ``u_read_align`` spread over the
       die, and a lattice over them gave 77 control modules in a trial.
     - Spare usage table of the run record (``make spare-usage``).
   * - K4
     - A used spare whose inputs are all tied, such as an inverter used as a
       constant, counts as free, and a later edit would take its output from
       the net it drives.
     - minor
     - A spare is free only while its output is open as well.
     - ``make meco``. No test builds a used spare with tied inputs.
   * - K5
     - Only one of the bench's 15 trials completes two missing descriptors
       at 0xFFFE, and nothing shows that it does, so an edit without the
       0xFFFE + 2 case could pass if the estimator's latency moved.
     - minor
     - The RTL run counts the cycles in which two completions meet 0xFFFE
       and fails on none.
     - ``make saturation`` (one such cycle).
   * - K6
     - The spare usage script took 22 cells a module as a constant and read
       the placement's list, and the gate-level run had used the reference
       synthesis, not the edited netlist.
     - minor
     - The script counts each module's cells in the layout that the ECO
       started from, and ``make signoff-meco`` runs the case on the level's
       routed netlist.
     - ``make spare-usage``, ``make saturation-gates``.
   * - K7
     - The spares are checked only at placement, and modules are compared by
       size, not by their cells.
     - minor
     - ``make check-spares-routed`` checks the routed base that the ECO
       starts from, and every module must hold the same cells as the first.
     - ``make check-spares-routed`` and its bad input (a resized AND4).
   * - K8
     - The stage times the changed nets on the base's extraction, which lacks
       their new branches: it estimated +7.3 ps where the routed level read
       -3.6 ps.
     - minor
     - The stage's estimate stays a guide, and the routed level is judged on
       the final step's extraction (K2).
     - ``make meco`` (meco-timing).
   * - K9
     - The second edit, with next[1] only for ``ADC_MISSING``, still missed:
       the OR2 at D adds 40 to 72 ps to each bit's longest carry path, and
       ``ADC_SPACING`` bits 14 and 15 read -3.6 and -1.3 ps.
     - serious
     - As K1: the step-1 counters are held through their enable.
       ``ADC_MISSING``'s bits 15 to 10 are rebuilt from the carry into bit
       10, which the adder forms about 110 ps before D's required time: one
       AOI22 or OAI22 a bit selects, on the carry gated with the all-ones
       compare of bits 15 to 10, between the held count and its increment,
       in place of the sum and the OR2 (Vologda-CFO specification, section
       Saturating counters). Bits 9 to 0 keep the OR2.
     - ``make meco``, sign-off's slack check on ``vologda_cfo_1g4-meco``,
       ``make meco-carries-bad`` for the carry finder.

With the head window counted in cycles (C1), the failing case of R2 cannot
arise, because the head always completes N/8 cycles after its start word and
the estimator's latency no longer depends on the gaps. The R2 test still
stands, and any change that made the estimator's busy time depend on the gaps
again would fail it.

The review of release 1.1 also worked these cases through the changed plan and
found no fault in them: the enables' setup at SS (about 270 ps of slack in the
worst ring case, worked by hand), shift and capture through the gates, scan_en
changing under the tester protocol, each reset alone in mid-traffic, the
ring's writes at its wrap and at the bank edges, the clk_dsp reads of a group
that is being written, the burst table's start and result events in one
cycle, and the counters' register-port reads.

The review of release 1.3.1 also worked these cases and found no fault in
them: a clk_dsp reset alone in mid-traffic and a start word in the first cycle
after it, a reset of one cycle, power-up before any start, scan shift and
capture through both gates, start words at every phase of the previous
burst's pipeline, a stop or reload in mid-burst, the enables' depth, the
register names that sign-off's register check matches, and the proofs' clock
gate model, which gives the same results with the project's latch model.

The review of release 1.2 also worked these cases through its plan and found
no fault in them: a write of r in the window of a start word and two bursts in
flight with different r, a reset of clk_cfg alone and of clk_adc alone in
mid-traffic with r > 0 and an access in the first cycle after each, the
inequality at equality and at r = 0 and 15, the widths of S, r S and 16 P at
N = 256, the accumulation of two bins a cycle at the closest legal spacing,
the serial test's carry bound, step count and alignment against the result at
every N, and the free room next to the peak search and the register file. It
pointed out that four more clock pins on the clk_cfg leaf of the register file
would cost the register port's hold at SS in shift, which the first ECO layout
showed (-1.4 ps at ``cfg_wdata[2]``), so the stage hangs no more than four new
registers on a leaf and keeps them off the leaves that clock port registers.

The review of release 1.3 also worked these cases through its plan and found
no fault in them: the latency of 390 cycles (391 after a late synchronizer
sample); the estimate's readiness, whose result lands by clk_adc cycle 124 and
must be stable from cycle 362, 238 cycles (169.9 ns) ahead; a burst every 256
cycles and two accepted bursts 80 cycles apart; each crossing's bound at 714
ps, the worst with +198.2 ps, and the burst table's ten cycles (7.14 ns)
against one period of crossing delay; capture through the controllers, whose
pin to mux output takes 85.7 and 83.1 ps of the 90 ps budget and whose enable
reaches the gate while its clock is low; the macro paths, with +309.0 ps on
the delay-line read into the bank mux register and +17.5 ps of macro input
hold at FF; IR drop at 1.43% of 3%; 65,445 instances of 67,000 and SLVT within
28%. All of these figures are from the trial.
