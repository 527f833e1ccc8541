Closing the top with the release queues
=======================================

The top with the merge's release queues (run record "Release at one
descriptor per cycle") had read -223.8 ps at its first global-route reading
and -88.2 ps after the tree (run record "Rebuild with the one-per-cycle
release", hub 80 um, commit ``67a6093``). This pass found three causes by
reading the paths, the tree and the layout, fixed each, and rebuilt both
levels in one clone.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause (run before)
     - Fix
   * - long nets at global route
     - The router gave nets of 200 um and more M2 and M3, whose resistance
       per micron is two to four times that of M6 and M7: on the worst
       path, from bank 3 into the install queue's credit register, one net
       of 49 fF read 302 ps and another 170 ps.
     - Every global route of the flow is resistance-aware
       (``-resistance_aware``). On the same tree database the first
       reading went from -171.9 ps (TNS -8,489 ps) to -49.0 ps
       (TNS -4,955 ps).
   * - install queue's credit register
     - The register sat at the east edge beside the port's ready logic, so
       every bank's ready crossed the die to it.
     - It joins the install queue's box at the die centre; its own path to
       the ready logic is a whole cycle of wire.
   * - merge registers
     - The placer put the 400 merge registers beside the egress registers at
       the east edge (mean x 431 um), 170 um from the release queues and the
       banks: -129.9 ps from a release queue's read slot, -88.2 ps after the
       tree from a bank into the merge's clock gate.
     - Before global placement they and their two clock gates are fixed in
       every other row of a 64 um band across the hub, on every other site,
       below the install queue's box, and released after it, so that the
       placer puts the selection logic and the release queues around them.
       A 17 um square after global placement had congested the hub.

The resistance-aware route brought a fault of the router with it: on the
top, the resizer's incremental routes during the repair after global
routing stopped with GRT-0183 (heap underflow in 3D maze routing), with the
mode on and with it turned off. The top's own global-route settings
therefore route plainly once more before that repair and resistance-aware
again after it (flow guide, section "Wire RC before routing"). The bank's
repair ran through with the mode on.

Trial on the 80 um hub
----------------------

With the bank of commit ``b58d697`` as the hardened block, the top's
placement, tree and first global route were run outside make on the scan
database of the present RTL (fitted layer RC, database-order mirroring):

.. code-block:: text

   merge registers and clock gates: 402 cells fixed in 17 rows of a 64.0 um band below y 95.3 um
   global placement done, WNS -225.4 ps          (run before: -442.3 ps)
   install queue and head: 1268 cells gathered in 21.4 x 21.4 um at (220.8, 107.3)
   placed WNS 31.3 ps                            (run before: +11.5 ps)
   5_cts: WNS 0.7 ps, hold 9.2 ps                (run before: -88.2 ps, 0.6 ps)
   6_grt_initial: WNS 1.4 ps, hold -9.5 ps       (run before: -223.8 ps, -87.7 ps)

The first run before it also had the former capacitance factor of 1.26 on
every layer, so its figures mix that change with these.

Bank
----

The resistance-aware route changed the bank's global-route stage, so the
bank was built again from its tree stage on (commit ``69cc059``, run
``resistance-aware``; its placement, and its tree stage, which ran again
because the route set-up file changed, came out as in run
``bank-fitted-rc``), and signed off from the main checkout with the lock
compared:

.. code-block:: text

   [11:49:18] 5_cts: WNS 32.6 ps, TNS 0.0 ps, hold 12.9 ps
   [11:52:38] 6_grt: WNS 48.2 ps, TNS 0.0 ps, hold 2.5 ps, slew 0
   [12:05:51] 6_route: WNS 67.9 ps, TNS 0.0 ps, hold 1.3 ps, slew 3
   [12:20:16] 6_final: WNS 65.2 ps, TNS 0.0 ps, hold 8.4 ps, slew 0
   SIGNOFF PASS fss_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``b58d697`` (run ``bank-fitted-rc``)
     - ``69cc059`` (run ``resistance-aware``)
   * - setup, hold at sign-off
     - +71.7, +10.1 ps
     - +65.2, +8.4 ps
   * - global route, and its difference to sign-off
     - +51.1 ps, -20.6 ps
     - +48.2 ps, -17.0 ps
   * - clock slew (sign-off), port-register skew at SS
     - 36.6, 15.6 ps
     - 26.3, 14.7 ps
   * - skew over all registers, SS and FF (own check)
     - 68.2, 48.1 ps
     - 71.0, 48.8 ps
   * - RC fit, global-route estimate (own check)
     - +0.1%, 68.6% within 15%
     - +0.1%, 67.8% within 15%
   * - IR drop, power at TT
     - 0.51%, 33.3 mW
     - 0.51%, 33.2 mW
   * - hold buffers
     - not counted
     - 1,899: 96 port, 432 shift, 359 SRAM, 1,012 functional

Stage margins, scan shift and layout targets (52.6%, SLVT 17.3%) pass on
it. Its views replace those in ``handoff/fss_bank``.

Top
---

The top was built in the same clone after the bank (``make gds-top
views-top THREADS=8``). Its floorplan, placement, tree, global-route,
detailed-route and ECO stages ran at commit ``fa5b840``. Two stages were
then changed on what they showed and run again from their inputs: the
closing stage at ``4dfbe1e`` (a first run with a plain incremental route
left -71.3 ps, 252 ps of it on one repeater's net put on thin layers), and a
slew stage after the swap stage at ``2c6c98b`` (18 pins over the slew limit
after the swap stage, on long nets of weak tracker drivers; the stage gave
11 drivers a stronger cell or a buffer and routed 538 nets again). The
sign-off run was made from the main checkout with the lock compared:

.. code-block:: text

   [12:29:15] placed WNS 53.7 ps, TNS 0.0 ps at the slow corner
   [12:38:20] 5_cts: WNS 28.9 ps, hold 8.2 ps, slew 166
   [12:47:45] 6_grt_initial: WNS 9.8 ps, hold -6.6 ps, slew 419
   [13:06:38] 6_grt: WNS -18.3 ps, TNS -999.9 ps, hold -3.7 ps, slew 224
   [13:43:40] 6_route: WNS -36.8 ps, TNS -492.7 ps, hold -8.2 ps, slew 247
   [14:32:38] 6_eco: WNS -52.6 ps, TNS -153.0 ps, hold -4.9 ps, slew 132
   [15:28:08] 6_close: WNS 9.1 ps, TNS 0.0 ps, hold -0.8 ps, slew 21
   [15:54:18] 6_final: WNS 8.9 ps, TNS 0.0 ps, hold -0.7 ps, slew 0
   FAIL  slack   hold/func/FF: -0.000736 ns, u_merge/g_buffer[1].u_queue/g_entry[0].value[59]$_DFF_P_/QN
                 to u_merge/g_buffer[1].u_queue/g_entry[1].value[59]$_DFF_P_/SI; 1 of 25436 endpoints miss
   FAIL  clocks  port_skew/func/SS/clk: 0.081782 ns (at most 0.05), u_merge/egress_data[158]$_DFF_P_/CLK
                 at 0.3619, mean 0.4437; 171 of 1284 port registers over
   SIGNOFF FAIL fss_top (not signed off): 28 passed; failed: slack, clocks

Every other check passed: setup +8.9 ps, DRC, LVS, the router's check,
slew, capacitance and fanout, IR drop (1.68% against 2.0%), the benches,
gate-level simulation, equivalence and mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run before (``release-rebuild``, stopped at global route)
     - This run (sign-off, own checks)
   * - first global-route reading
     - -223.8 ps, hold -87.7 ps
     - +9.8 ps, hold -6.6 ps
   * - setup, hold at sign-off
     - not reached
     - +8.9 ps, -0.74 ps (one scan neighbour pair)
   * - port-register skew at SS
     - not reached
     - 81.8 ps against 50 (egress registers early)
   * - clock slew at TT
     - not reached
     - 54.6 ps against 60
   * - skew over all registers, SS and FF (own check)
     - 151.6, 115.4 ps (older top, run ``clean-rebuild``)
     - 147.3, 105.8 ps
   * - flat timing, both netlists (own check)
     - met on the older top
     - setup -29.6 ps (port ``scan_in[5]`` into bank 1), hold -3.5 ps
       (bank 1 into the release queues)
   * - RC fit, global-route estimate (own check)
     - +16.5%, 50.1% within 15% (older top)
     - +0.4%, 71.4% within 15%
   * - hold buffers
     - about 9,500 (older top)
     - 7,600: 2,877 port, 1,577 shift, 1,037 bank crossing, 115 SRAM,
       1,994 functional
   * - IR drop, power at TT
     - 1.71%, 177.0 mW (older top)
     - 1.68%, 183.4 mW
   * - die
     - 94,780 um2
     - 94,780 um2 (441.558 x 214.650 um), 70.8% utilization

Stage margins against the sign-off WNS of +8.9 ps (own check):

.. code-block:: text

   stage           WNS  sign-off  difference  margin  (ps)
   place          53.7       8.9       +44.8      80
   cts            28.9       8.9       +20.0      50
   grt           -18.3       8.9       -27.2      45
   route         -36.8       8.9       -45.7      30
   final           8.9       8.9        +0.0      25

Only the detailed route lies outside its margin. The global-route stage
repairs on the plain route (-63.7 ps there) and its hold repair adds
buffers that the resistance-aware route does not need, which took the
stage from +9.8 ps to -18.3 ps; each post-route stage's detailed route then
reroutes most of the top's nets.

What stays open at the top, with its cause:

- The hold miss is a scan shift pair whose path holds two RVT hold buffers,
  so no cell on it can be made slower. The swap stage now also makes the
  launching register one flavour slower on such a path where its setup
  allows (commit ``31da29f``); on the closed database that took the worst
  hold from -0.8 ps to +2.8 ps with four registers and left setup at
  +9.1 ps. The layout above was built before that change, and no rebuild
  with it was run.
- The egress registers at the east edge are clocked 82 ps before the mean
  register arrival (171 port registers over the 50 ps limit). The ECO
  stage balances the port registers on the detailed route's parasitics,
  where it found 7 over 50 ps and moved 40 to other leaves; its own fresh
  global route and the closing and slew stages then routed the clock nets
  again, and no later stage measures the port registers. The tree has no
  branch designed for the port registers, which is the next change,
  together with a port-register check after the last routing stage.
- Flat timing reads -29.6 ps of setup from the scan input port
  ``scan_in[5]`` into a register of bank 1, and -3.5 ps of hold from bank
  1's output registers into the release queues, which the views time a few
  ps better; neither was traced further in this pass.

The placed picture of this run is ``fss_top-place.png``. Its routed picture
was ``fss_top-route.png`` until later runs replaced it; ``fss_bank-route.png``
is the bank of run ``resistance-aware``.

Release bars
------------

``signoff run signoff/fss_bank.toml --release`` on the bank of run
``resistance-aware``, from the main checkout, printed (check lines and
verdict, notes left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  lvs          7 of 7 items passed, 95 s
   PASS  macros       11 of 11 items passed, 238 s
   PASS  crossings    2 of 2 items passed, 306 s
   PASS  parasitics   3 of 3 items passed, 338 s
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        36 of 36 items passed, 339 s
   PASS  corners      11 of 11 items passed, 339 s
   PASS  routing      6 of 6 items passed, 479 s
   PASS  bench        15 of 15 items passed, 534 s
   PASS  power        3 of 3 items passed, 574 s
   PASS  ir           2 of 2 items passed, 608 s
   PASS  constrained  19 of 19 items passed, 680 s
   PASS  clocks       10 of 10 items passed, 680 s
   PASS  exceptions   3 of 3 items passed, 680 s
   PASS  sdc          20 of 20 items passed, 680 s
   PASS  coverage     3 of 3 items passed, 762 s
   PASS  gatesim      24 of 24 items passed, 916 s
   PASS  drc          3 of 3 items passed, 927 s
   PASS  rtl          6 of 6 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 1010 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fss_bank: 30 passed; not applicable: frozen, antenna, levels, faults

The top was not given ``--release``: its own sign-off fails, and a run of
it with ``--release`` was stopped before its end.
