Release 1.0 from a clean checkout
=================================

Release 1.0 is commit cd8eda4. It was cloned into an empty folder with an
empty build folder, and ``make signoff`` rebuilt every result from synthesis
to GDS, ran the whole sign-off run and then the project's own checks on the
routed design. ``signoff run signoff/vologda_cfo.toml --release`` then ran on
the same results, with its own output folder. ``signoff/pending`` is empty in
this commit.

Layout changes since the last signed-off design (c6e4ea2) are those of
runs/2026-12-22_worst_paths.rst: each controller's clock gate hangs on the pin
buffer's net, the clk_adc tree root has its own buffer, and setup repair keeps
20 ps in hand. runs/signoff.csv was written by a whole run with ``--record``
on the same layout at c7b7b40 and committed in ff215c8, so the release run's
record check compares against it.

The first clean checkout, of ff215c8, stopped in detailed routing with 1,295
violations left, nearly all on M4 at delay-line macro pins::

    [WARNING DRT-9910] 1295 violations are left after 5 rounds; this layout does not close.
    Error: detail_route.tcl, 79 Design has unrouted nets.

Its floorplan differed from the signed-off one: 392 rows and a core of
215.838 by 105.840 um, against 400 rows and 211.788 by 108.000 um. The 20 ps
setup margin of f8e2b94 was exported to every stage, and the floorplan's own
repair reads it too, so cells were upsized before the core was sized (9,221
against 9,235 um2 of cells moved the row count across its rounding step). The
working build had not redone the floorplan, because its stamp did not hash
config_route.mk. Commit cd8eda4 applies the margin only in the clock-tree and
global-route hooks and adds the file to the floorplan stamp. The clean
checkout of cd8eda4 then gave the floorplan of the signed-off design again::

    floorplan: cells 9234.8 um2, macros 2996.2 um2, core 211.788 x 108.000 um, 400 rows, 54.0% at 4039 taps

Sign-off
--------

The whole run passed every check (runs/excerpts/signoff_release.txt). The
lock check was not applicable in the clone's folder, which has no locked
files beside it. ``signoff run --only lock`` in the working checkout passed
(2 of 2 items)::

    PASS  slack        63 of 63 items passed, 460 s
    PASS  mutants      2 of 2 items passed
            note: survivor 94 (control): ... in the logic of u_estimator.u_refine.b_re
            note: survivor 103 (control): ... in the logic of u_estimator.u_refine.denominator_zero
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.040763 hold_slack_ns=0.010319 ... power_mw=56.425 ...
    SIGNOFF PASS vologda_cfo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout equals the one that the record run built: the placed, clock-tree
and routed DEF files and the routed netlist have the same content.

Release run
-----------

``signoff run signoff/vologda_cfo.toml --release`` ran on the clean
checkout's results with its own output folder and passed every check, with
lock again not applicable in the clone's folder
(runs/excerpts/release_run.txt)::

    PASS  ir           2 of 2 items passed, 1436 s
    SIGNOFF PASS vologda_cfo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

Every own check passed (runs/excerpts/own_checks_release.txt)::

    scan: 40 chains, the longest 289 flops
    scan: every chain gave back its 64 bits after exactly its length
    xcheck: PASS
    pulses: PASS
    measure: instances = 64189, target planned 64000 routed, within 5%: PASS
    measure: insertion_delay_adc = 299.9 ps, target at most 350 ps at SS and FF: PASS
    measure: clock_skew_dsp = 42.4 ps, target at most 80 ps at SS and FF: PASS
    refine-mutants: 2 passed, 0 failed
    model: SS dsp_out hold  block   113.82  model   105.83  difference  -8.00 ps  pass
    model: build/handoff/vologda_cfo_FF.lib is within +5/-10 ps of the block at every port group

The buffer count of the release layout is 1,942 hold, 2,893 repair, 17 slew
and 831 tie cells. runs/2026-12-22_worst_paths.rst classifies those of the
earlier layout (1,949 hold and 2,770 repair), before the 20 ps setup margin.

Before and after
----------------

======================================  ===============  ===============
Figure                                  c6e4ea2          Release 1.0
======================================  ===============  ===============
Setup at SS, func and capture           +25.3 ps         +40.8 ps
Hold at SS, every mode                  +23.2 ps         +15.4 ps
Hold at FF, every mode                  +9.4 ps          +10.3 ps
Power, workload, TT                     56.4 mW          56.4 mW
Static drop, VDD and VSS                0.95%, 1.21%     1.02%, 1.24%
Insertion delay, clk_adc and clk_dsp    321.4, 251.4 ps  299.9, 238.6 ps 
clk_adc controller part at SS           97 to 114 ps     70 to 84 ps
Instances                               63,907           64,189         
Cell area                               9,711 um2        9,747 um2
======================================  ===============  ===============

The shift-mode hold at SS fell from +23.2 to +15.4 ps, at a clk_cfg
synchronizer, because the shift repair evens the domains only to within
10 ps (runs/2026-12-22_worst_paths.rst). Nothing was waived, and no check was
left out. The timing views and the power still rest on the macros' typical
timing and estimated power.
