Bank tree by clock-gate domain, trial
=====================================

The bank's skew lies between its clock gates' domains (run record "Clock
gates in the bank's tree"), and moving gates within the builder's tree
gained 2 ps. This trial built the tree per domain to a common target. It
ran outside make on a copy of the bank's placed database of run
``port-clock`` (``4_place.odb`` ``39493ebe...``), on 2 threads for the tree
and global route and 3 threads from detailed routing to the views. The
scripts are ``flow/scripts/domain_tree.tcl``, ``flow/scripts/cts_domain.tcl``
(the tree stage with the domain tree in place of the builder's) and
``flow/fss_bank/domain_tree.tcl`` at commit ``101738e``; they were taken
out again in the next commit, and no committed layout uses them.

The tree
--------

Each clock gate is placed at the centre of its registers, and the 1,099
free registers are moved onto a ``BUFx12`` of their own that stands where a
gate would. Each of the 20 roots gets a branch buffer beside it, and
``clock_tree_synthesis -clk_nets`` builds the builder's H-tree below each
root without sink clustering, which had given ``u_lookup/r7_clk`` two leaf
nets across the bank. A ``BUFx16f`` beside the clock port drives a chain of
taps at the centre of the roots (34.7 ps a tap at SS, 22.0 ps at FF), and
each domain has a feeder on the tap and a padding wire, made by moving its
branch buffer beyond its gate, chosen so that it meets the latest domain at
both corners. Eight measured rounds then correct the padding. Two domains,
``install_clk`` and ``query_clk``, one level shallower, take the second
tap; the other 18 take the first with 9 to 53 um of padding.

Each SRAM hangs on two buffers, one beside the driver of a free-tree net
and one at its pin, since one buffer driving the wire and the 25 fF pin
gave the pin a 218 ps edge at SS in the first run. Before repair the
directory ways' read paths had 39 to 96 ps of setup and their inputs over
200 ps, with hold missed by 28 to 48 ps; the hold queue's were 170 and
139 ps, with hold missed by 79 ps. The ways were therefore aimed 20 ps
before the registers' mean and the hold queue at it.

Results
-------

At the tree stage, nominal arrivals (derates off) on the placement
estimate, over the bank's 4,105 registers:

.. list-table::
   :header-rows: 1

   * - Tree stage, bank
     - Release tree
     - Domain tree
   * - skew over registers, SS (1% to 99%)
     - 60.6 ps (44.1)
     - 22.2 ps (16.6)
   * - skew over registers, FF (1% to 99%)
     - 43.7 ps (27.0)
     - 17.0 ps (12.8)
   * - domain means from the bank's mean, SS
     - -14.2 to +10.2 ps
     - -6.4 to +3.1 ps
   * - widest domain, SS
     - 31.6 ps
     - 17.7 ps
   * - SRAM clock pins, SS
     - 306.6 to 317.4 ps
     - 278.1 to 295.3 ps
   * - stage WNS, hold
     - +32.6, +12.9 ps
     - +55.3, +11.0 ps
   * - hold buffers inserted by the stage
     - 1,684
     - 1,283
   * - clock slew on the tree, SS
     - 97.4 ps, 90 pins over 60 ps
     - 64.4 ps, 1 pin over 60 ps

Through the rest of the bank's flow:

.. list-table::
   :header-rows: 1

   * - Stage, WNS and hold
     - Release (run ``port-clock``)
     - Domain tree
   * - global route
     - +48.2, +2.5 ps
     - +52.4, +13.7 ps
   * - detailed route
     - +67.9, +1.3 ps
     - +81.8, +6.7 ps
   * - final (ECO)
     - +65.2, +8.4 ps
     - +71.5, +6.3 ps

On the final layout (the project's clock-tree check and sign-off's reports):

.. list-table::
   :header-rows: 1

   * - Final layout, bank
     - Release
     - Domain tree
   * - skew over all registers, nominal, SS and FF (own check)
     - 71.0 and 48.8 ps
     - 47.4 and 35.2 ps
   * - port-register skew, SS (sign-off)
     - 14.7 ps
     - 17.1 ps
   * - clock slew at TT (sign-off)
     - 26.3 ps
     - 26.4 ps
   * - hold buffers (port, shift, SRAM, functional)
     - 1,899 (96, 432, 359, 1,012)
     - 1,472 (98, 549, 229, 596)
   * - clock power at TT, of the bank's 33.2 and 33.9 mW
     - 2.29 mW
     - 2.94 mW
   * - view's latency window, slow
     - 192.5 to 259.2 ps
     - 236.8 to 282.4 ps
   * - view's latency window, fast
     - 119.9 to 168.0 ps
     - 146.2 to 180.7 ps

The bank's sign-off on the trial layout passed 28 checks and failed
``rebuilt``, because the trial folder had no hand-off views; its views would
also differ from the committed ones.

What it shows
-------------

The domain tree is the best bank tree so far: it takes the skew over all
registers from 71.0 to 47.4 ps at SS on the final layout, narrows the view's
window from 66.7 to 45.6 ps, and removes 427 hold buffers. Two faults keep it
from 30 ps. The ECO stage moved 107 leaf buffers to the centre of their
registers, the step that the domain tree's stage leaves out, and that alone
sent the ECO into repair: without it the routed layout would have been kept
(+81.8 ps, no slew miss). After the ECO the domains lay from -8.6 to +8.0 ps
around the mean and the widest spanned 24.4 ps. The SRAMs' aims were missed,
since the script estimated each candidate net's arrival with 0.5 ps/um of
wire, and the ways landed within -4.9 to +1.6 ps of the mean rather than
20 ps before it.

The window's late end moves 23 ps later at SS, so the banks' outputs reach
the top about 22 to 33 ps later on average, and the top's tree must aim at
the new window. The top has not been run on these views, and the trial was
not taken into the flow at this point. Not run: flat timing and the other
own checks, and a second build of the stage. The two skew readings of the
final layout differ by about 14 ps at the earliest register (the check's
early arrival against the latest arrival), and the cause was not found.
