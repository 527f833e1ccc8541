Rebuild with the one-per-cycle release
======================================

Both levels were laid out again in one clone from the RTL with five release
credits in each bank and the merge's release queues (run record "Release at
one descriptor per cycle") and the tracker's registered key compare (run
record "Records SRAM read path"), with ``make signoff THREADS=8``. The clone
was brought to each later commit with ``git pull``, so that only the stages
whose inputs' content changed ran again.

Bank
----

The bank's layout is that of commit ``f747693``. Its first sign-off run
failed on one clock pin, an output register hung on a net between tree
levels (``u_out/out_data[59]``, 67.1 ps at TT against 60), and on two
gate-level runs that the tracker's first compare register broke. The ECO
stage now moves such registers to a leaf (one in the bank), and the tracker
was mended; the ECO, the final extraction and the views then ran again. The
placement script had gained a displacement limit that only the top sets; a
second run of the bank's placement stage with it gave the same database
(``aa4435d3...``), so that stage was not run again.

.. code-block:: text

   [06:16:13] placed WNS 81.4 ps, TNS 0.0 ps at the slow corner
   [06:17:55] 5_cts: WNS 55.1 ps, TNS 0.0 ps, hold -1.4 ps
   [06:20:05] 6_grt: WNS 33.0 ps, TNS 0.0 ps, hold 8.4 ps, slew 28
   [06:36:58] 6_route: WNS 63.4 ps, TNS 0.0 ps, hold 2.0 ps, slew 0
   [07:13:16] 28322 nets touched, 5093 of them beside new or moved cells
   SIGNOFF PASS fss_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

The recorded run (``runs/signoff.csv``) was made from the main checkout at
commit ``b0f0e28``, where the lock was compared; its RTL is the clone's.

A make started later with a second build folder that linked to the bank's
folder ran the bank's floorplan, power grid and scan stages again in it
before it was stopped. The three databases came out byte for byte the same
as a fresh CI build's (``fe28e9b0...``, ``bd4c8cf1...``, ``098fe048...``),
and their dates were set back, so the signed-off layout is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank third pass (before)
     - This run
   * - setup, hold at sign-off
     - +70.3, +3.1 ps
     - +58.1, +9.2 ps
   * - clock slew at TT, worst pin
     - 53.9 ps
     - 34.9 ps
   * - port-register skew at SS
     - 20.1 ps
     - 16.4 ps
   * - skew over all registers, SS and FF (own check)
     - 77.9, 43.6 ps
     - 63.9, 49.3 ps
   * - die
     - 141.264 x 96.120 um
     - 141.696 x 96.120 um (13,619.8 um2, goal 13,900)
   * - IR drop VDD, VSS
     - 0.40%, 0.49%
     - 0.40%, 0.49%
   * - power at TT
     - 33.7 mW
     - 33.4 mW
   * - stage margins (own check)
     - tree 4.2 ps outside
     - every stage within

The bank was then built again in a fresh clone at commit ``b58d697``, with
the flow's fixes of ``b6f7da9`` (clone names escaped for the SPEF, the SPEF
read ahead of the SDC, shared global-route layer settings, the three-flavour
filler list), the per-layer RC factors and the database-order mirroring
pass (run ``bank-fitted-rc``, ``make gds-bank views-bank THREADS=8``), and
signed off from the main checkout with the lock compared:

.. code-block:: text

   [10:25] placed WNS 82.1 ps;  5_cts: WNS 32.6 ps, hold 12.9 ps
   [10:33:59] 6_grt: WNS 51.1 ps, TNS 0.0 ps, hold 4.9 ps, slew 0
   [10:47:17] 6_route: WNS 72.6 ps, TNS 0.0 ps, hold 6.2 ps
   SIGNOFF PASS fss_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``f747693`` (1.26 on every layer)
     - ``b58d697`` (fitted layers)
   * - setup, hold at sign-off
     - +58.1, +9.2 ps
     - +71.7, +10.1 ps
   * - global route, and its difference to sign-off
     - +33.0 ps, -25.1 ps
     - +51.1 ps, -20.6 ps
   * - clock tree, and its difference to sign-off
     - +55.1 ps, -3.0 ps
     - +32.6 ps, -39.1 ps
   * - RC fit, global-route estimate
     - +16.0%, 49.3% within 15%
     - +0.1%, 68.6% within 15%
   * - clock slew at TT, port-register skew at SS
     - 34.9, 16.4 ps
     - 36.6, 15.6 ps
   * - skew over all registers, SS and FF (own check)
     - 63.9, 49.3 ps
     - 68.2, 48.1 ps

Scan shift, layout targets (52.6%, SLVT 17.3%) and stage margins pass on
it; the clock-tree skew and the per-net RC fit stay open. Its views are the
ones committed in ``handoff/fss_bank``, and its placed and routed pictures
are ``fss_bank-place.png`` and ``fss_bank-route.png`` (which earlier records
name for the pictures of their own runs). The top was not built at this
commit.

Top
---

The top's release queues add 3,216 flip-flops to the hub. With the hub at
70 um the top placed at +64.6 ps, but the crossbar's queues sat 53 um further
west on average than in the clean rebuild (mean x 118.5 um against 171.5 um,
the hub starting at 181 um), and global routing read -388.8 ps before repair,
on paths from the crossbar's read slots to the east banks and from the banks
into merge registers at the east edge, with 1,000 slew misses. Design repair
then made it -835.9 ps (long-wire buffers on those paths), and the run was
stopped. With the hub at 80 um (commit ``67a6093``, die 441.558 x 214.650 um,
94,780 um2 against the goal of 95,000):

.. code-block:: text

   [08:29:12] placed WNS 11.5 ps, TNS 0.0 ps at the slow corner
   [08:43:52] 5_cts: WNS -88.2 ps, TNS -11146.4 ps, hold 0.6 ps, slew 239
   [08:46:19] 6_grt_initial: WNS -223.8 ps, TNS -35131.4 ps, hold -87.7 ps, slew 623
   (design repair: WNS -121.2 ps; setup repair still running when the run was stopped)

Worst paths at the first global-route reading, by class:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Cause
   * - -223.8
     - ``u_bank3`` into the install queue's credit and slot registers
     - the install queue is gathered at the die centre; bank 3's ready
       crosses to it
   * - -129.9
     - a release queue's read slot into ``u_merge/g_stream[0].data``
     - the merge registers sit at the east edge beside the egress registers
       (mean x 431 um), about 170 um from the queues in the hub
   * - -127.8
     - the crossbar queue's read slot into ``u_bank1``
     - the crossbar's queues still lie west of the hub (mean x 150 um)
   * - -88.2 (after the tree)
     - ``u_bank0`` into the merge's clock-gate enable
     - the same distance as the merge registers

The specification puts the merge register in the hub and the egress
register at the east edge; the placer moves the merge registers east in
both floorplans (they sat at x 418 um in the clean rebuild too), which the
added queue logic in front of them no longer affords.

A trial on the 80 um hub (not committed) gathered the 405 merge registers
and their clock gates into a 17.1 x 17.1 um box below the install queue's
after global placement, as the install queue is gathered. It placed at
+12.1 ps, but the congestion route at the end of placement, which needed 8
extra iterations without the box, was still at its 22nd when it was
stopped: 200-bit buses from four banks and four release queues converge on
so small a box. Gathering the registers therefore needs room around them,
for instance a box as wide as the hub and the release queues beside it, or
a merge register split by stream, with each half nearer the banks that feed
it most. The next pass also takes the per-layer RC factors, the
deterministic mirroring pass and a fixed route for the records SRAM's clock
branch (run records "Wire RC by layer" and "Repeatability of the top's
stages"), and the flow's fixes of commit ``b6f7da9``.

The main run's global-route stage reached -39.6 ps after setup repair
(1,533 endpoints failing, worst a scan input of ``u_bank0``) and then spent
over 30 minutes in hold repair (2,402 endpoints, worst -87.7 ps at the
records SRAM's address) before the run was stopped for this landing.
