Port-register clocks at the top
===============================

The top of run ``top-closure`` failed sign-off's port-register skew: the
merge unit's egress registers at the east edge were clocked up to 81.8 ps
before the mean register arrival at SS, where every register on a port path
must lie within 50 ps of it (171 of 1,284 port registers over). This run
found the cause in the tree, changed the tree and ECO stages of the top, and
built both levels again from the RTL in a fresh clone at commit
``0aed41c`` (run ``port-clock``).

Cause
-----

The top's tree is the builder's H-tree on the register net. After the tree
was built, the stage that balances late branches moved one buffer of the
east branch (``clkbuf_3_5_0``) a level up, so that the leaves of the 400
egress registers hung two buffers below the root fewer than the rest. On the
tree's placement estimate they arrived 28 ps before the mean (48 ps at
worst); after routing, 53 ps before it (82 ps at worst), because routing
lengthened the long branches more than the short one.

The ECO stage had a step that moved port registers between leaves, but its
search found only registers whose clock pin starts a path from an input.
A register at an output starts the output's fan-in, and its clock pin is an
input of the register, so the egress registers were never looked at. The
step also reads its figures on the detailed route's parasitics, and a
register that it moves to another leaf loses them: on the first trial of the
corrected step, the moved registers read -70 ps on the stage's estimate
against -44 ps once extracted, and the run was stopped.

Fix
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
   * - tree (``flow/fss_top/cts.tcl``)
     - The registers at the ports are found as sign-off counts them: those
       that an input reaches, and those from which an output's fan-in
       starts (1,284 at the top). Each leaf whose earliest port register
       lies more than 15 ps before the mean gets one ``BUFx12`` in series
       at its leaf buffer's input, in up to three timed passes, unless its
       latest port register would then lie more than 15 ps after the mean.
       The target of 15 ps lies inside the limit because routing made the
       egress branch earlier again.
   * - ECO (``flow/fss_top/eco.tcl``)
     - On the detailed route's parasitics, a leaf whose earliest port
       register lies more than 20 ps before the mean gets one more buffer,
       in one pass, before the stage's own routes. No register changes leaf,
       so no routed net loses its parasitics.
   * - both (``flow/scripts/port_clock.tcl``)
     - The procedures that find the port registers, read their arrivals and
       their spread against the mean, and delay the early leaves.

Port registers against the mean arrival at SS, on each stage's own
parasitics (earliest and latest, in ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``top-closure``
     - Run ``port-clock``
   * - tree (placement estimate)
     - -48 (egress mean -28)
     - -13.0, +26.4 (45 buffers on 43 leaves)
   * - global route (route estimate)
     - not measured
     - -34.8, +29.0
   * - detailed route (extraction)
     - not measured
     - -47.6, +26.2
   * - ECO (extraction)
     - not measured
     - -32.2, +26.8 (32 leaf buffers)
   * - closing stage (extraction)
     - not measured
     - -33.2, +25.3
   * - sign-off
     - -81.8 (171 over)
     - 32.9 (0 over); 23.4 at TT, 17.6 at FF

Build
-----

The machine had been set up anew and held no build folder, so both levels
were built from the RTL in a fresh clone at commit ``0aed41c``: first
``make gds-bank views-bank THREADS=8``, then ``make gds-top views-top
THREADS=8``. The top's floorplan, placement and tree stages were started
beside the bank's routing on the bank's committed views with their
generator line taken off (``make -o`` on the four view files). The bank's
own views, written later, were the same bytes (``cmp``), and its hand-off
manifest came out as the committed one (run record "Repeatability of the
top's stages"), so every stage of the top read the inputs that a plain
``make`` gives. The bank's stages gave the figures of run
``resistance-aware``:

.. code-block:: text

   [20:45:57] placed WNS 82.1 ps, TNS 0.0 ps at the slow corner
   [20:48:10] 5_cts: WNS 32.6 ps, TNS 0.0 ps, hold 12.9 ps
   [20:52:20] 6_grt: WNS 48.2 ps, TNS 0.0 ps, hold 2.5 ps, slew 0
   [21:09:32] 6_route: WNS 67.9 ps, TNS 0.0 ps, hold 1.3 ps, slew 3
   [21:28:48] 6_final: WNS 65.2 ps, TNS 0.0 ps, hold 8.4 ps, slew 0

The top's stages, with the tree stage's port-register step:

.. code-block:: text

   [21:29:22] placed WNS 53.7 ps, TNS 0.0 ps at the slow corner
   [21:35:17] pass 1: 33 leaves of clk delayed, mean arrival 451.5 ps
   [21:35:37] pass 2: 10 leaves of clk delayed, mean arrival 452.3 ps
   [21:35:59] pass 3: 2 leaves of clk delayed, mean arrival 452.5 ps
   [21:36:22] 45 port-register delay buffers; port registers of clk: worst +27.9 ps from the mean
              of 452.6 ps  at g_ingress[1].u_ingress/port_desc[173]$_DFF_P_/CLK, 0 of 1284 more than 50 ps
   [21:41:03] 5_cts: WNS 30.5 ps, TNS 0.0 ps, hold 8.2 ps, slew 166
   [21:48:32] 6_grt_initial: WNS 1.8 ps, TNS 0.0 ps, hold -7.8 ps, slew 378
   [21:52:40] plain global route for the repair: WNS -155.1 ps, hold -46.1 ps
   [22:58:41] 6_grt: WNS -43.2 ps, TNS -3506.0 ps, hold -3.0 ps, slew 254
   [23:48:43] 6_route: WNS -30.2 ps, TNS -2013.6 ps, hold -6.8 ps, slew 289
   [23:50:46] pass 1: 32 leaves of clk delayed, mean arrival 433.1 ps
   [23:53:05] 58943 nets touched, 9141 of them beside new or moved cells
   [01:01:03] 6_eco: WNS -28.1 ps, TNS -124.3 ps, hold 0.5 ps, slew 109
   [01:15:14] 26 cells swapped, 15 hold buffers, 90 repeaters, 0 clock cells moved
   [01:47:21] 6_close: WNS 13.9 ps, TNS 0.0 ps, hold 3.1 ps, slew 20
   [01:49:20] 6_swap: WNS 13.9 ps, TNS 0.0 ps, hold 3.1 ps, slew 16
   [01:51:34] 4 drivers resized, 6 buffers; 519 nets touched, 499 of them beside changed cells
   [02:17:54] 0 port paths miss hold at FF in this reading, none by more than 10.0 ps
   [02:21:15] 6_final: WNS 14.3 ps, TNS 0.0 ps, hold 3.1 ps, slew 0

The global-route stage's hold repair on the plain route took 54 minutes
(3,173 endpoints), and its resistance-aware route after the repair read
-43.2 ps (run ``top-closure``: -18.3 ps), worst from ``link_tx_ready``
into the tracker's staging register. The closing stage's first detailed
route stopped on one pin without access and its second session routed
clean.

Sign-off
--------

Both levels were signed off from the main checkout with the lock compared
(``signoff run ... --record``, ``-j 6`` for the bank and ``-j 10`` for the
top):

.. code-block:: text

   SIGNOFF PASS fss_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  slack        36 of 36 items passed, 357 s
   PASS  clocks       16 of 16 items passed, 1460 s
     port_skew/func/SS/clk | 0.032856 ns (at most 0.05), u_merge/egress_data[56]$_DFF_P_/CLK at 0.4124,
       mean 0.4453; 0 of 1284 port registers over
   SIGNOFF PASS fss_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-closure``
     - Run ``port-clock``
   * - setup, hold at sign-off
     - +8.9 ps, -0.74 ps (one scan neighbour pair)
     - +14.3 ps, +3.1 ps
   * - port-register skew at SS, TT, FF (limit 50 ps)
     - 81.8 ps, 61.0 ps, passed
     - 32.9, 23.4, 17.6 ps
   * - clock slew at TT (limit 60 ps)
     - 54.6 ps
     - 47.6 ps
   * - skew over all registers, SS and FF (own check)
     - 147.3, 105.8 ps
     - 133.0, 101.1 ps
   * - flat timing, both netlists (own check)
     - setup -29.6 ps, hold -3.5 ps
     - setup -9.9 ps (three endpoints), hold +3.1 ps
   * - stage margins (own check), global route and detailed route
     - -27.2 and -45.7 ps from sign-off (margins 45, 30)
     - -57.5 and -44.5 ps from sign-off
   * - hold buffers
     - 7,600
     - 8,260: 2,900 port, 1,579 shift, 1,422 bank crossing, 153 SRAM,
       2,206 functional
   * - IR drop, power at TT
     - 1.68%, 183.4 mW
     - 1.68%, 184.2 mW
   * - die, utilization
     - 94,780 um2, 70.8%
     - 94,780 um2, 70.8%

The top's sign-off WNS path runs from the crossbar's read slot of stream 0
into bank 3's descriptor input (+14.3 ps). Flat timing, with the banks'
netlists and parasitics in place of their views, reads the same path at
-9.9 ps: the bank's register is clocked at 373.2 ps there, against a launch
at 500.1 ps at the top. The difference between the view's and the flat
reading was not traced in this run. The scan input path of the run before
(-29.6 ps) passes now.

Own checks of this run: scan shift (20 chains of 28,137 flops end to end)
and layout targets (SLVT 18.9%) pass at the top. The RC fit check of the top
stopped, because both of its global-route sessions ran over the check's
900 s limit on 4 threads beside the sign-off run; it gave no figure, and the
top's row stands at run ``top-closure``. The bank's own checks gave the
figures of run ``resistance-aware``.

Release bars
------------

``signoff run signoff/fss_bank.toml --release`` on the bank of this build,
from the main checkout, ended:

.. code-block:: text

   SIGNOFF PASS fss_bank: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/fss_top.toml --release -j 10`` on the top of this
build, from the main checkout, printed (check lines and verdict, notes left
out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  bench        16 of 16 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  crossings    7 of 7 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 223 s
   PASS  parasitics   3 of 3 items passed, 494 s
   PASS  electrical   13 of 13 items passed, 494 s
   PASS  slack        36 of 36 items passed, 498 s
   PASS  corners      11 of 11 items passed, 499 s
   PASS  macros       15 of 15 items passed, 503 s
   PASS  gatesim      24 of 24 items passed, 627 s
   PASS  power        4 of 4 items passed, 707 s
   PASS  lvs          7 of 7 items passed, 752 s
   PASS  ir           2 of 2 items passed, 1006 s
   PASS  routing      6 of 6 items passed, 1210 s
   PASS  rtl          6 of 6 items passed, 1490 s
   PASS  exceptions   3 of 3 items passed, 1503 s
   PASS  clocks       16 of 16 items passed, 1504 s
   PASS  constrained  19 of 19 items passed, 1504 s
   PASS  sdc          23 of 23 items passed, 1506 s
   PASS  mutants      2 of 2 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 2026 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fss_top: 31 passed; not applicable: frozen, antenna, faults

Both levels pass the release bars at this build. Release 1.0 is not named,
because four of the project's own checks stay open (``signoff/pending``:
flat timing, skew over all registers, the RC fit's per-net share and the
top's route-stage margins), so ``make signoff`` still fails at its own-check
step.
