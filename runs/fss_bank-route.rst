Bank clock tree, routing and GDS
================================

This run took the bank from its placed database to GDS and its timing views
through ``make route-bank gds-bank views-bank THREADS=8``, at commit d2e6d88
with the clock tree, routing, ECO, extraction, GDS and view scripts not yet
committed. The netlist is the one that the placement record describes, and a
later synthesis of the bank's own sources gave the same netlist.

.. code-block:: text

   [01:43:17] tree built, WNS 39.2 ps, hold -89.3 ps
   [01:45:03] 5_cts: WNS 57.5 ps, TNS 0.0 ps, hold -0.4 ps, hold TNS -0.4 ps, slew 0, capacitance 0, fanout 0 misses
   [01:45:48] 6_grt_initial: WNS -11.0 ps, TNS -39.1 ps, hold -13.2 ps, hold TNS -34.0 ps, slew 0, capacitance 0, fanout 0 misses
   [01:48:00] 6_grt: WNS 45.7 ps, TNS 0.0 ps, hold -7.2 ps, hold TNS -19.0 ps, slew 0, capacitance 0, fanout 0 misses
   [02:04:21] detailed route left 0 violations
   [02:05:28] 6_route: WNS 47.5 ps, TNS 0.0 ps, hold -7.3 ps, hold TNS -43.5 ps, slew 11, capacitance 0, fanout 0 misses
   [02:13:47] 6_final: WNS 45.7 ps, TNS 0.0 ps, hold 2.1 ps, hold TNS 0.0 ps, slew 0, capacitance 0, fanout 0 misses

Setup is read at SS and hold at FF, with ``scan_en`` and ``test_mode`` held
low as in sign-off's functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - +89.5
     - 0
     -
     - 49.8% utilization
   * - clock tree, before repair
     - +39.2
     -
     - -89.3
     -
   * - clock tree
     - +57.5
     - 0
     - -0.4
     - 5,195 hold buffers, 54.0% utilization
   * - global route, before repair
     - -11.0
     - -39.1
     - -13.2
     - overflow 0
   * - global route
     - +45.7
     - 0
     - -7.2
     - overflow 0
   * - detailed route, extracted
     - +47.5
     - 0
     - -7.3
     - 0 DRC, 11 slew misses
   * - final, after the ECO
     - +45.7
     - 0
     - +2.1
     - 0 DRC, 326 hold and 5 slew buffers

Most of the 5,195 hold buffers of the clock tree stage sit on the scan chains.
Hold is repaired with the test controls free, and an SDFH's scan input needs
more hold than a neighbour's clock-to-output gives at FF with 8 ps of
uncertainty and the bank's 15 ps margin. The SRAM inputs took the rest: the
worst path before repair was the hold-queue RAM's write data (-89.3 ps), and
fakeram inputs need about 50 ps of hold at every corner.

The tree builder put the SRAMs' clock pins on the nearest leaves of the
register tree (``clk_regs``), 6.5 to 45.4 um from the leaf buffer. A first
version matched leaves by the tail of the net name, and hung two ways on the
leaves of gated clocks (``u_lookup/r6_clk``), which would have clocked them
only when that gate was open. The leaves are now matched by the name of the
tree's root.

The first detailed route ended with ``[ERROR DPL-0050] No fillers found for
RVTN``, because the set-up lists only the LVT fillers and rows carry the
implant of the cells around them. The route stage now fills with the
set-up's fillers in all three flavours, and keeps ``6_droute.odb`` before the
fill, so that a fill fault no longer costs the detailed route.

Extraction found 11 slew misses, the worst 392.7 ps against 320 ps on
``u_lookup/r5_desc[135]``, and 307 hold misses down to -7.3 ps. The ECO stage
inserted 5 buffers for slew and 326 hold buffers, destroyed the wires of the
646 nets that they touched and routed them again without a violation. The
SRAM paths rest on the typical view with a 10% derate, so every figure on
them is an estimate.

The routed layout picture is ``fss_bank-route.png``. The stages from
placement to the final extraction took 33 minutes on 8 threads, 16 of them
in detailed routing, and the GDS and the three views another 1.5 minutes.

Sign-off
--------

``make signoff-bank THREADS=4`` (``signoff run signoff/fss_bank.toml -j 4``)
took 15 minutes and ended:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 29 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  clocks       8 of 10 items passed, 713 s
           fail slew/func/TT: 87.773 ps (at most 60), u_hold_queue/free_map[137]$_SDFF_PP1_/CLK; 30 of 4103 pins over
           fail slew/shift/TT: 87.773 ps (at most 60), u_hold_queue/free_map[137]$_SDFF_PP1_/CLK; 30 of 4103 pins over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fss_bank: run once with --record, and commit it
   SIGNOFF FAIL fss_bank (not signed off): 25 passed; failed: structure, clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, final stage
     - Sign-off
   * - setup slack at SS
     - +45.7 ps
     - +34.1 ps
   * - hold slack at FF
     - +2.1 ps
     - +13.7 ps
   * - clock latency at SS, skew
     -
     - 266 ps, 52 ps
   * - port skew
     -
     - 34 ps
   * - clock pin slew at TT
     -
     - 87.8 ps (limit 60)
   * - router violations, DRC beyond the stock markers
     - 0
     - 0, 0
   * - static IR drop
     -
     - 0.42% (2.9 mV), limit 1.0%
   * - power at TT
     -
     - 33.8 mW, 27.1 mW of it in the SRAMs

Timing, the layout checks, LVS and DRC pass. The flow's final WNS lies 11.6 ps
above sign-off's, within the final stage's 25 ps margin. The clock slew miss
comes from the tree's leaf clusters: at TT most leaves of the gated trees
(``u_out/out_clk``, ``u_update/install_clk``, ``u_out/query_clk``) give 55 to
60 ps, and 30 pins exceed 60 ps. Smaller sink clusters in the clock tree stage
are the next fix and were not run. ``test_mode`` is a bank port that no bank
logic reads, since the bank's clock gates take their test enable from
``scan_en``, and the configuration now lists it under ``[[allow]]`` with that
reason. The clock slew miss and the missing record row stand in
``signoff/pending``.
