Bank clock slew, second pass (reverted)
=======================================

The bank's sign-off run of commit ``9a56043`` failed only on clock slew at
TT: 87.8 ps against 60 ps on 30 of 4,103 clock pins, worst at
``u_hold_queue/free_map[137]``. The tree's leaf clusters held up to 20 sinks
over 50 um on one BUFx12. This pass rebuilt the bank from the clock tree on
with ``-sink_clustering_size 10 -sink_clustering_max_diameter 30`` added to
``clock_tree_synthesis`` (``make gds-bank bank-views THREADS=8``, commit
``1a51b6d`` with that change uncommitted), and ran ``signoff run
signoff/fss_bank.toml``:

.. code-block:: text

   [03:50:15] 5_cts: WNS 58.3 ps, TNS 0.0 ps, hold 13.2 ps, slew 0
   [04:13:55] 6_route: WNS 30.7 ps, TNS 0.0 ps, hold 3.2 ps, slew 2
   [04:24:22] 6_final: WNS -12.6 ps, TNS -12.6 ps, hold 15.0 ps, slew 5
   FAIL  electrical  slew/func/SS: 5 pins over; worst u_cam/_16018_/A 0.3224 ns (at most 0.32)
   FAIL  slack       setup/func/SS: -0.006995 ns, in_desc[136] to u_lookup/r5_desc[136]$_DFF_P_/D
   OPEN  clocks      slew/func/TT: 79.746 ps (at most 60), u_hold_queue/free_map[137]$_SDFF_PP1_/CLK; 16 of 4103 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass of ``9a56043``
     - This pass
   * - clock slew at TT, worst and pins over 60 ps
     - 87.8 ps, 30
     - 79.7 ps, 16
   * - setup slack at SS (sign-off)
     - +34.1 ps
     - -7.0 ps
   * - slew misses at SS (sign-off)
     - 0
     - 5
   * - hold slack (sign-off)
     - +13.7 ps
     - passed

Smaller clusters halved the pins over the limit but did not clear them: the
worst pins are still the hold queue's free-slot bitmap, whose 256 flip-flops
sit in the narrow channel beside the hold-queue RAM and share few leaf
buffers. The ECO stage then repaired the two slew misses left after routing
with a wire buffer on ``in_desc[136]``, whose capturing register lies far from
its pin, and its setup repair did not win the 60 ps back. A second ECO run
without ``-allow_setup_violations`` on the hold repair gave the same result,
so the hold repair was not the cause.

The change was reverted, and the committed flow still builds the layout of
the first pass. The next attempt should bound the clock slew where it arises,
with ``set_max_transition`` on the clock nets for ``repair_clock_nets`` and a
leaf buffer for each group of bitmap registers, and should place
``u_lookup/r5_desc`` near the descriptor pins before routing, so that the ECO
has no long input wire to buffer.
