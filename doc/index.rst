Vologda-CFO
===========

Vologda-CFO is the burst-mode blind frequency-offset estimator and derotator of
a coherent PON line terminal's upstream receiver, built in ASAP7 at 1.4 GHz (release
1.3; releases 1.0 to 1.2 ran at 1.25 GHz).
It is described in four documents:

* `Vologda-CFO specification <specification.html>`__, the design with its
  budgets, sizes, floorplan, power, clocking, test and verification.
* `Vologda-CFO interface <interface.html>`__, what you see at the ports and
  registers, fully enough to verify the block from.
* `Vologda-CFO design review <design_review.html>`__, the faults found in the
  plan, their fixes and the tests that cover them.
* `Vologda-CFO integration notes <integration.html>`__, what the chip team
  needs to place and connect the block.
