Bank second full pass
=====================

The bank's first sign-off run (commit ``9a56043``) failed only on clock slew
at TT, 87.8 ps against 60 ps on 30 of 4,103 clock pins. This pass rebuilt the
bank from the floorplan with ``make gds-bank bank-views THREADS=8``, and its
layout is the one that the stage scripts of commit ``967bca4`` build. It then
ran ``signoff run signoff/fss_bank.toml`` with ``--record``, which failed
only because the pending row for clock slew matched nothing, and again with
the row removed, which gave ``SIGNOFF PASS``.

.. code-block:: text

   [05:48:56] placed WNS 85.1 ps, TNS 0.0 ps at the slow corner
   [06:33:49] 22 leaf buffers moved to the centre of their registers
   [06:33:58] chain scan_in[3] stitched again by leaf: 1026 flops, 139 leaves, 1 steps to a later leaf
   [06:34:56] 5_cts: WNS 16.1 ps, TNS 0.0 ps, hold 13.6 ps, hold TNS 0.0 ps, slew 5, capacitance 0, fanout 0 misses
   [06:38:06] 6_grt: WNS 37.3 ps, TNS 0.0 ps, hold 4.3 ps, hold TNS 0.0 ps, slew 28, capacitance 0, fanout 0 misses
   [06:51:37] 6_route: WNS 63.9 ps, TNS 0.0 ps, hold -12.3 ps, hold TNS -165.7 ps, slew 0, capacitance 0, fanout 0 misses
   [07:17:38] repair, 37 clock leaf buffers moved to their registers
   [07:18:15] 6193 nets touched, 5730 of them beside new or moved cells
   [07:30:15] 6_final: WNS 64.4 ps, TNS 0.0 ps, hold 2.0 ps, hold TNS 0.0 ps, slew 0, capacitance 0, fanout 0 misses
   PASS  clocks       10 of 10 items passed, 330 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  drc          3 of 3 items passed, 475 s
   SIGNOFF PASS fss_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Cause and fix
-------------

The worst pins of the first run shared a leaf buffer with SRAM clock pins.
The clock-tree stage had hung each SRAM on the nearest register leaf, and an
SRAM's clock pin is 25 fF: one leaf carried three SRAMs and ten registers
(86 fF), and its registers saw 72 to 80 ps. Each SRAM now has a ``BUFx12``
leaf of its own, fed from the net above that leaf. The next run read 62.9 ps
on 5 pins, all on CAM entry leaves that stood 45 um from their registers, so
leaf buffers further than 15 um from their registers' centre now move there
after the tree. That run read 67.5 ps on 7 pins, on a leaf that the move had
skipped because a dummy load of the tree shared its net. The ECO stage now
moves such leaves with their dummy loads (37 in this pass) and routes their
nets again, and the clock slew came down to 48.3 ps.

The scan chains are stitched again after the tree, leaf by leaf, which cut
the hold-violating endpoints at the tree from 2,276 to 1,079 and the hold
buffers from 4,527 to 3,173. The port buffers of the chains are kept (a run
between the two fixes found ``scan_out[0]``, ``[2]`` and ``[3]`` driven
straight from a flop). The ECO's detailed route first stopped with
``DRT-1231`` on ``u_lookup/r7_desc[157]$_DFF_P_/D``, a pin that a new hold
buffer had left without access, so the ECO now routes the nets of every cell
within 1 um of a new or moved cell again.

Pre-route capacitance takes the factor of 1.26 that the first pass measured,
and the floorplan stage now writes its timing (190.3 ps without wires).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``9a56043``)
     - This pass (``967bca4``)
   * - clock slew at TT, worst and pins over 60 ps
     - 87.8 ps, 30
     - 48.3 ps, 0
   * - setup slack at SS (sign-off)
     - +34.1 ps
     - +53.2 ps
   * - hold slack (sign-off)
     - +13.7 ps
     - +2.0 ps
   * - cell area
     - 4,123.9 um2
     - 3,997.1 um2
   * - hold buffers at the tree
     - 4,527
     - 3,173
   * - power
     - 33.8 mW
     - 33.9 mW

Hold came out at +2.0 ps after the ECO's wide reroute, against the +13.7 ps of
the first pass. It passes, but flat timing reads hold inside a block a few ps
worse than the block alone, so the flat timing check of the top may find
misses there.
