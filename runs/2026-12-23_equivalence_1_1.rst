Equivalence of release 1.1 with 1.0
===================================

Release 1.1 puts clock gates (cfo_clock_gate, with scan_en on the test enable) in front
of held register groups in six units: the side ring (48 group gates), the burst table,
the ingress and read-side counters, the derotator's burst counter and the phasor step.
Every register keeps its name and its own load condition behind its gate, so each unit
should match 1.0 register for register. This record proves that, with the RTL of
release 1.0 (commit c8cb92a, read from git into the build folder) as the golden design.

Two checks were run:

* The equivalence tool (``make equiv-release``) compares the 1.0 RTL with the 1.1 RTL
  synthesized, each clock gate taken as the enable of its flops, scan_en held at 0 and
  every clock listed. It was run unit by unit and on the whole design, with free
  registers and with registers paired. Its reports are excerpted in the tools README.
* SymbiYosys (``make release-proof``, in ``tests/release``) proves a miter of the 1.0
  and 1.1 unit: the cell of the gate is modelled as a latch that is open while the
  clock is low, the inputs and the clocks are shared and free, scan_en is held at 0,
  and every output and every register pair (joined by name and bit) must be equal in
  every step. Both units start from one state with the clocks low, and k-induction at
  depth 4 (two clock cycles) closes the proof. A cover task then reaches three clock
  edges under the same assumptions.

Results
-------

The candidate RTL is named by the git tree hash of rtl/. Tree 1dde32fc9d0d is that of
commit 5687077, where the descriptors share one gate and the ring's burst numbers are a
packed array. Tree ad1e81d078da is the working tree of the review, with a gate for each
descriptor, and 7059fd583817 the working tree before it. Exit 0 is equal, 1 a
difference, 2 no answer. Times are those of the check alone.

================  ===================  ===================  ===================  ==================
Unit              Tool, free regs      Tool, free regs      Tool, paired         Formal, paired
                  (1dde32fc9d0d)       (7059fd583817)       (ad1e81d078da)       (1dde32fc9d0d)
================  ===================  ===================  ===================  ==================
cfo_side_ring     2, 86 s              0, 6 s               2, 26 s              proved, 535 s
cfo_burst_table   0, 3 s               0, 1 s               2, 10 s              proved, 6 s
cfo_ingress       0, 2 s               0, 1 s               2, 1 s               proved, 2 s
cfo_derotator     0, 27 s              0, 20 s              2, 24 s              not finished
cfo_read_align    0, 2 s               0, 1 s               2, 2 s               proved, 1 s
cfo_phasor        0, 7 s               0, 4 s               2, 12 s              proved, 65 s
vologda_cfo       2, 834 s             0, 809 s             2, 474 s             not run
================  ===================  ===================  ===================  ==================

With registers paired the equivalence tool gave no answer on every unit, because it
counts the latch of each new clock gate as a register that has no partner in 1.0. With
free registers it proved every unit and the whole design at tree 7059fd583817. At tree
1dde32fc9d0d it found no relation between the registers of the side ring, and so none
for the whole design, which holds the ring. It found no difference either.

The formal proofs fill that gap for the units. The side ring is the unit that the
equivalence tool leaves open at the last tree, and the formal proof covers it there.

At tree 1dde32fc9d0d the formal proof passed for five units, each followed by a
passing cover task:

================  ====================  ============  ================
Unit              Register bits paired  Gate latches  Cover
================  ====================  ============  ================
cfo_side_ring     1,554                 48            82 s
cfo_burst_table   272                   2             3 s
cfo_ingress       246                   1             2 s
cfo_read_align    94                    1             1 s
cfo_phasor        566                   1             35 s
================  ====================  ============  ================

No register bit of either release was left without a partner. The 1.0 ring keeps its
burst numbers in an unpacked array and 1.1 in a packed one, so the pairing counts both
from element 0. A first run that paired them by bit position failed at once on the ring,
and the trace showed the burst bits of one word paired with those of another word.

Bad input
---------

``tests/release/side_ring_wrong_word.patch`` makes the valid and start flags of word 5
load on a write to word 4. ``make release-proof-bad`` passed at tree 1dde32fc9d0d: the proof failed in the first
step at ``g_bank[0].entry_valid[5]`` after 195 s. ``make equiv-release-bad`` also passed
at that tree (exit 1 at ``word_start``, 27 s).

Runs
----

The equivalence tool ran through ``tools/equiv_release.py``, the script of ``make
equiv-release``, with 3 threads and a budget of 1,800 s a unit (900 s for the paired
runs). The formal proofs ran through ``tests/release/run.py``, the script of ``make
release-proof``, at its defaults (depth 4, 1,200 s a task). Every run was made in a build
folder outside the repository.

At the release
---------------

Commit 59ee1db took the gates off clk_dsp: the derotator, the phasor generator and the
read alignment are release 1.0's RTL again, byte for byte, and the top wires scan_en to
the three remaining units. The side ring, the burst table and the ingress are those of
tree 1dde32fc9d0d. At the release RTL (tree c2391b2baa97, commit 36886dc) ``make
release-proof`` proved the three gated units again, each followed by its cover task::

    release-proof: cfo_side_ring: 1554 register bits paired by name, 48 gate latches in the candidate
    release-proof: cfo_side_ring: proof PASS in 490 s
    release-proof: cfo_burst_table: 272 register bits paired by name, 2 gate latches in the candidate
    release-proof: cfo_burst_table: proof PASS in 11 s
    release-proof: cfo_ingress: 246 register bits paired by name, 1 gate latches in the candidate
    release-proof: cfo_ingress: proof PASS in 3 s
    release-proof: 3 passed, 0 failed

``make signoff`` runs it after the refinement mutants. The equivalence tool was not run
again at this tree.

What is not covered
-------------------

* The top has no unit check of its own. Its only change is the scan_en wiring to the
  three gated units, and the whole-design check covers an earlier tree (7059fd583817)
  only.
* Scan shift (scan_en at 1), glitches on the gated clocks and the crossings are not
  checked by either proof.
