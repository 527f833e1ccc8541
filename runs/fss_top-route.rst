Top clock tree and routing, first pass
======================================

This run took the top from a new synthesis to routing through ``make gds-top
THREADS=8``, at commit 91581b5 with the clock tree, routing, ECO, extraction,
GDS and view scripts not yet committed. The RTL change in the tracker (banks'
ready kept off the record logic) made the top synthesize and place again, and
the bank's timing views came from its routed database (see the bank's routing
record). It stopped in the repair after global routing, and the top has no
routed database, GDS or sign-off run yet.

.. code-block:: text

   [02:25:17] top outline 430.704 x 214.650 um around banks of 141.264 x 96.120 um
   [02:32:11] placed WNS 9.4 ps, TNS 0.0 ps at the slow corner
   [03:04:06] block u_bank0 clocked at 225.7 ps against a target of 149.8 ps
   [03:04:06] block u_bank2 clocked at 158.8 ps against a target of 149.8 ps
   [03:04:09] tree built, WNS -166.5 ps, hold -148.6 ps
   [03:12:10] 5_cts: WNS -123.7 ps, TNS -6291.1 ps, hold -10.0 ps, hold TNS -136.7 ps, slew 75, capacitance 0, fanout 0 misses
   [03:14:53] 6_grt_initial: WNS -408.9 ps, TNS -55161.3 ps, hold -115.7 ps, hold TNS -40137.8 ps, slew 481, capacitance 0, fanout 0 misses

Setup is read at SS and hold at FF, with the test controls held low.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - +9.4
     - 0
     -
     - 68.8% utilization, overflow 0
   * - clock tree, before repair
     - -166.5
     -
     - -148.6
     - register latency 212 to 561 ps
   * - clock tree
     - -123.7
     - -6,291
     - -10.0
     - 15,657 hold buffers, 75 slew misses, 70.5% utilization
   * - global route, before repair
     - -408.9
     - -55,161
     - -115.7
     - overflow 0, 481 slew misses

The first tree, with the banks left on it as macro sinks, clocked the top's
registers at up to 3.2 ns. The bank's placed view had given its clock pin
672 fF, the whole unbuffered clock net, and the builder balanced against it
with 988 delay buffers. With the routed view (17.7 fF, 287 ps of internal
latency at SS) the builder still put 16 delay buffers (333 ps) at the root of
the register tree, about 190 ps more than the banks needed, and the registers
behind clock gates, which got none of them, arrived up to 330 ps earlier than
the rest. The setup repair stopped at -229.6 ps on ``u_bank0/ins_sig[10]``.

The banks' clock pins are now taken off the tree before it is built and hung
after it, each through two ``BUFx12`` from the tree net whose arrival lands
nearest the registers' mean arrival less the bank's latency. The south banks
came within 9 ps of that target and the north banks 76 ps after it, because
the estimate of the wire from the clock port is too short. The register
latency still spreads from 212 to 561 ps between gated and free branches, and
that skew sets the worst setup path: the install queue's ``read_slot``
registers launch at 555 to 607 ps, and their key and signature reach the far
banks through about 790 ps of logic and wire.

Hold repair reached the default buffer limit (``RSZ-0060`` after 9,201
buffers) and stopped the stage. The limit was raised to 40% of the cells, and
the stage goes on with whatever hold repair leaves. It then inserted 15,657
hold buffers and left -10.0 ps. Global routing overflowed nowhere, but its
parasitics found 481 slew misses, the worst on the install key's broadcast to
the four banks (104.7 fF with four loads, 2.1 ns of slew at ``u_bank2``).

The repair after global routing then stopped twice with ``[ERROR DPL-0036]
Detailed placement failed`` on ``wire30690`` and ``wire30657``. Long-wire
repair put these buffers at the middle of nets that cross a bank on M7, and
the legalizer that the resizer runs while an incremental global route is open
keeps to its default 500 sites and 100 rows, too little to leave a bank. The
larger limit given to the stage's own ``detailed_placement`` does not reach
that legalizer. The next fix is to repair slew before the incremental route
opens, legalize with the larger limit and route globally again, or to keep
long-wire buffers off the banks.

Open: the top's skew between gated and free branches, the north banks' clock
arrival, the install path's cycle across the die, the legalization of repair
buffers over the banks, and everything after global routing.
