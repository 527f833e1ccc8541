Own checks on the signed-off layouts
====================================

The clock-tree and RC-fit checks were read net by net and register by
register on the signed-off layouts (the bank's third pass and the top's
closing run 3), to find the causes of their misses. Each check had a fault of
its own that moved its figure, and both were corrected (commits ``e3c5670``
and ``1c7bc91``). Neither correction turns a miss into a pass. The analyses
below were one-off OpenSTA and OpenROAD sessions on those databases, not kept
in the repository; the checks themselves were run with ``make clock-tree-*``
and ``make rc-fit-*`` and their scripts' command lines.

Clock skew
----------

The check read ``report_clock_latency`` with the 5% on-chip variation
derates in place, so its skew was the late, derated maximum less the early,
derated minimum, and about a tenth of the insertion delay counted as skew.
The session now takes the derates off first. On the bad input (a tree with
one long branch) the corrected check still fails at both corners (97.4 and
56.4 ps).

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Derated (before)
     - Nominal (after)
   * - ``fss_bank`` SS
     - 105.6 ps
     - 77.9 ps
   * - ``fss_bank`` FF
     - 60.3 ps
     - 43.6 ps
   * - ``fss_top`` SS, run 3
     - 195.3 ps
     - 153.4 ps
   * - ``fss_top`` FF, run 3
     - 142.6 ps
     - 114.6 ps
   * - ``fss_top`` SS and FF, run 4
     -
     - 154.0 and 115.1 ps

In the bank, one register sets the minimum: ``u_lookup/append_slot[5]``
hangs on a mid-level buffer of its gated branch instead of a leaf, and
arrives 20 ps before the next register at SS (251.1 against 271.1 ps). The
SRAMs' clock pins arrive last (309 to 317 ps), each behind a leaf buffer of
40 to 43 ps. Of the bank's 20 gated branches, 18 lie within 30 ps of their
own mean; the twelve CAM key gates stand together, but each one's 140
registers spread over about 100 x 80 um, and their leaves differ by up to
21.5 ps.

At the top, the banks' registers arrive 40 to 53 ps ahead of the top's own at
SS (26 to 36 ps at FF). The tree was balanced to the bank pins on estimated
wires, where they read 185 to 196 ps; routed, they arrive at 141 to 155 ps.
The top's own branches spread too: the merge's ``buffer_clk[0]`` and
``[2]`` sit 16 cells deep at 486 to 495 ps, against 460 to 471 ps for
``[1]`` and ``[3]``; the AHB counters sit behind a chain of nine delay
buffers; and one east branch of the ungated tree carries 252 registers of the
install and tracker units at 457 to 486 ps. Rebalancing the top's branches on
routed parasitics and retiming the four bank pins by about 45 ps would be
needed to come near 30 ps; neither was tried on the layout.

RC fit
------

The estimate session read the constraints with ideal clocks, and
``estimate_parasitics -placement`` then left every clock net at 0 fF (192 nets
in the bank, 193 at the top), each a miss of -100% that also pulled the
totals down. The session now propagates the clocks. On the bad input (an
extraction scaled by 1.25) the corrected check still fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Before: total, within 15%
     - After: total, within 15%
   * - ``fss_bank``
     - +0.9%, 60.5%
     - +5.7%, 63.2%
   * - ``fss_top``, run 3
     - +7.4%, 56.1%
     - +9.4%, 57.3%
   * - ``fss_top``, run 4
     -
     - +9.2%, 57.6%

The capacitance factor of 1.26 was measured the same way, so it is about 9%
high. Net by net, the error's variance comes from the density of the
neighbouring wires, which sets the coupling (61% in the bank, 56% at the
top; coupling is 61% of the extracted capacitance), from detours against the
Steiner length (24%, 25%), from the mix of layers (12%, 14%) and from vias
(3%). Nets held to M2 and M3, such as the SRAMs' pins, read about 0.165 fF/um
against the estimate's 0.218. Scored offline on the same nets, a factor of
1.16 gives -2.7% and +0.7% in total with 68.0% and 67.8% within 15%, and even
the routed length of each net on each layer, with a local density term,
reaches only 90.4% and 84.1%. No estimate that OpenROAD makes before routing
knows the density term, so the 90% target stays open. The signed-off layouts
keep the factor of 1.26.

On the clean rebuild
--------------------

``make signoff THREADS=8`` ran every own check on the layouts of the rebuild
from a clean checkout (commit ``a498f77``; run record "Rebuild from a clean
checkout"), whose bank is byte for byte the third pass's and whose top has
its own tree and routing. The bank's figures are unchanged. At the top:

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS  (ps)
   func   slow          4.8         0.0        4.4         0.0
   func   fast        149.1         0.0        1.6         0.0
   shift  slow        763.7         0.0        4.4         0.0
   shift  fast        881.1         0.0        3.1         0.0
   FLAT TIMING PASS
   clock  corner  period  insertion min     max    skew  limit  (ps)
   clk    slow      1000          352.2   503.8   151.6   30.0
   clk    fast      1000          222.2   337.5   115.4   30.0
   rc-fit: FAIL slow: total estimate +9.2% off the extraction, at most 5%
   rc-fit: FAIL slow: 58.5% of nets within 15%, at least 90% needed
   layout-targets: PASS SLVT 17.2% of 52252 cells, at most 35%
   stage-margins: FAIL grt: WNS -74.1 ps lies 81.6 ps from the sign-off WNS, margin 45 ps
   stage-margins: FAIL route: WNS -33.5 ps lies 41.0 ps from the sign-off WNS, margin 30 ps

Scan shift passed at both levels (every chain of the final netlists, 0 bits
lost). The top's detailed route now lies outside its margin too: the
rebuild's route read -33.5 ps against closing run 4's -19.2 ps, on the same
placement with another tree. The causes traced above were not traced again
on this layout.

Not checked
-----------

The skew was read at SS and FF in the functional mode only, and the gains of
a rebalanced tree were estimated by shifting measured arrivals, not by
building a tree. The RC fit compares capacitance only; resistance was not
compared.
