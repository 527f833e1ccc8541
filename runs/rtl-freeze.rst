RTL freeze
==========

The RTL under ``rtl/`` is frozen as of commit ``446f56f``, its last change
("Keep the banks' ready off the tracker's record logic, and synthesize the
bank from its own sources"). The freeze is declared with both levels signed
off on layouts synthesized from that RTL:

- ``fss_bank``: ``SIGNOFF PASS`` on its third full pass (run record "Bank
  third full pass"; layout scripts of commit ``2d98fb3``, sign-off
  configuration of commit ``7252588``).
- ``fss_top``: ``SIGNOFF PASS`` on its fourth pass mended by the closing and
  swap stages (run record "Top closing and swap stages"; closing scripts of
  commit ``ec37e9e``).

No report, review or failing test called for an RTL change after
``446f56f``: the misses of the full passes were mended in constraints, the
bank's hold budget on its data inputs, the power grid and the layout stages.
From here an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Outlines measured on the final layout (the specification's section "Outline
from the routed bank"): the bank's 6,871.7 um2 of standard cells, taps, tree
and repair buffers and SRAMs fill 52.6% of its core; at 50% and 3:2 on the
bank's grid that is a core of 143.856 x 96.120 um and a die of
146.016 x 98.280 um, and the top that follows has a core of
438.048 x 216.81 um and a die of about 440.2 x 219.0 um. The present
floorplans keep their outlines (bank die 141.264 x 96.120 um, top
430.704 x 214.650 um), on which both levels are signed off.

Coverage runs in CI through sign-off's ``coverage`` check: 98.9% of lines and
98.5% of branches at the top, 100% and 100% in the bank, against 90%.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``fa9c6cb``
     - Five release credits in each bank, a five-deep release queue for each
       bank in the merge, and the entry just read takes its next head from
       the hold-queue RAM's output
     - design review finding L6: a bank released at most one held
       descriptor every five cycles, against the required one descriptor
       per cycle into a bank; the change was reviewed before its RTL was
       committed (the design review's section "Release change review")

The change adds 3,216 flip-flops in the merge and none in a bank's data
path. Both levels are laid out again from this RTL; their results stand in
the README's table with the run that gave them.
