Repeatability of the top's stages
=================================

The top's clock-tree stage gave two cells another orientation in one of two
runs on the same inputs (run record "Rebuild from a clean checkout"). This
record traces the cause and the fragile clock route that it uncovered. The
runs used copies of the clean rebuild's top (commit ``a498f77``) on 3
threads; nothing here went into a committed layout.

Cause
-----

``optimize_mirroring`` is the only command of the top's stages that differs
run to run. The flow calls it in placement, after the tree and after the
repair at global route. Its candidates are visited in an order that follows
memory addresses, it sorts them by wirelength with a sort that does not keep
ties in order, and it keeps a flip that leaves the wirelength unchanged. Nets
of equal length therefore come in a different order in each run. Without it
the clock-tree stage gave the same database on 3 and on 8 threads; with it,
two runs differed:

.. code-block:: text

   5_cts.odb as is, run 1    cfdfd3a0...  16,761 cells mirrored
   5_cts.odb as is, run 2    07dcba6d...  u_crossbar/_4602_ and u_merge/hold18634 the other way
   5_cts.odb, no mirroring   f5f06047...  the same on 3 and 8 threads

A procedure that visits the cells in database order and flips a cell only
when its nets get strictly shorter (nets of a supply or with over 100 pins
left out, as the tool does) gave the same database in two runs at placement
and after the tree, and saved about as much wire (4,569.8 against 4,592.6 um
after the tree; WNS +0.5 ps and hold +8.3 ps, against +0.5 and +7.5 ps). It
replaces ``optimize_mirroring`` in the flow since the landing after this
record (``mirror_cells``). The bank of run ``bank-fitted-rc`` was the first
build with it, and both levels of run ``port-clock`` were built with it too.

Why the tree without mirroring read -258 ps
-------------------------------------------

Mirroring itself is not the cause: the tree and the repair are the same and
mirroring saves 0.7% of wire. What differs is one clock net's route. The
first global-route reading of seven orientation sets of the same tree:

.. list-table::
   :header-rows: 1

   * - Orientations
     - Records SRAM clock (ps, SS)
     - WNS (ps)
     - Hold (ps)
   * - as is, run 1 (the signed-off tree)
     - 544.9
     - -146.0
     - -35.3
   * - as is, run 2
     - 616.2
     - -226.4
     - -64.4
   * - no mirroring
     - 632.6
     - -258.2
     - -75.3
   * - database order, strictly shorter (two runs alike)
     - 621.8
     - -198.9
     - -70.2

Before global route the SRAM's clock arrives at about 578 ps in all of them.
With the signed-off tree's orientations, the net ``clknet_5_30_0_clk_regs``
crosses the records SRAM on M6 (108 um of route guides) to the SRAM's clock
buffer; in the others it runs down M5, under the SRAM's south end on M4 and
back up (188 um), because the SRAM blocks M1 to M4 and its pins line its west
edge. That wire alone took 97.8 ps instead of 35.3, and the data wires of the
worst path (``rd_out[32]`` into ``u_rx_ready/ready``) grew by 148 ps. The
signed-off tree's early SRAM clock came up in one of seven sets, so the top's
timing rested on a chance route.

With the clock nets held to M6 and M7 in a trial global route, the SRAM clock
arrived at 533 to 553 ps in all three trees, and WNS read -142 to -176 ps;
the tree builder assumes M5 wire, so this is a lead, not a change. The RTL
since registers the key compare behind the records SRAM (run record "Records
SRAM read path"), which takes that worst path out, but the clock route over
the SRAM stays to be fixed by design: a fixed route or layer for the SRAM's
clock branch, and the deterministic mirroring above, in the next rebuild.

At commit ``b58d697``, with the mirroring pass and the fitted layer values
in the flow, the bank's placement, clock-tree and global-route stages were
run a second time on copies of their inputs, on 4 threads against the
build's 8. Each wrote the same database (``4_place.odb`` ``39493ebe...``,
``5_cts.odb`` ``7be4472d...``, ``6_grt.odb`` ``00c82fa6...``). The top's
stages with the pass were not yet run twice.

At commit ``fa5b840`` (run ``top-closure``), the top's placement, clock-tree
and global-route stages were run a second time outside make on copies of
their inputs (the scan database, the technology set-up and the bank's views
of run ``resistance-aware``), on 4 threads against the build's 8. Each wrote
the same database as the build (``4_place.odb`` ``b101302d...``,
``5_cts.odb`` ``56a391a2...``, ``6_grt.odb`` ``b0435a71...``). The routing,
ECO, closing, swap and port hold stages were not run twice at either level.

The clock-tree stage changed again at commit ``c911ad0`` (a level hook and
the top's port-register step). Its bank run at that commit wrote the same
``5_cts.odb`` (``7be4472d...``) as before, since the bank has no hook, so
nothing after it was run again. The top's stage ran twice on the same
inputs at 8 threads, once in the build and once after ``port_clock.tcl``
gained a name prefix at commit ``5977079``, the second time beside the
build's detailed route. Both wrote ``5_cts.odb`` ``1533ef3a...``.

At commit ``0aed41c`` (run ``port-clock``), both levels were built from the
RTL on a newly set-up machine, with ``make gds-bank views-bank THREADS=8``
and then ``make gds-top views-top THREADS=8`` in a fresh clone, no build
folder kept from before. Every stage of the bank wrote what the earlier
builds at the same inputs had written: ``4_place.odb`` ``39493ebe...`` and
``5_cts.odb`` ``7be4472d...`` as above, and its hand-off manifest, which
holds the checksums of the routed DEF, the GDS, the SPEF, the netlist and
the three timing views, came out byte for byte as the committed one
(``handoff/fss_bank/manifest.sha256``). The top's synthesis gave the same
39,246 cells, and its tree stage wrote ``5_cts.odb`` ``1533ef3a...`` a
third time.

At commit ``566a897``, the release's flow, ``make signoff THREADS=8`` ran in
a fresh clone with an empty build folder, and each database was compared
with the release build's (SPEF without its ``*DATE`` line). Every stage of
the bank came out byte for byte the same, routing, ECO and views included,
and so did its hand-off folder (the DEF, GDS, LEF, SPEF, netlist, the three
timing views, both SDC files and the manifest). This is the first time the
bank's detailed routing and ECO stages were run twice. The top's synthesis,
floorplan, power grid, scan, placement, tree, global-route, detailed-route
and ECO stages wrote the same databases as the release build
(``5_cts.odb`` ``1533ef3a...``, ``6_grt.odb`` ``a05c7fbc...``,
``6_route.odb`` ``75cd0b26...``, ``6_eco.odb`` ``fc55931a...``) and the
same extractions, and the ECO read the same figures:

.. code-block:: text

   [13:40:17] 6_final_estimate: WNS 5.6 ps, TNS 0.0 ps, hold -11.0 ps, hold TNS -11.0 ps, slew 102, capacitance 0, fanout 0 misses
   [13:43:07] 6_eco: WNS -28.1 ps, TNS -124.3 ps, hold 0.5 ps, hold TNS 0.0 ps, slew 109, capacitance 0, fanout 0 misses

The top's closing, swap, slew and port hold stages and its views had not
run when this record was written, so they have still not been run twice.

The top's global-route stage changed at commit ``f555b40``, and the bank's
stage script with it (a switch that only the top's settings clear). At
commit ``4a64014`` the second build's folder was brought to the new flow
and ``make`` run again at 8 threads. The bank's global route ran again and
wrote ``6_grt.odb`` ``729696a9...``, the same as before the change, so its
later stages stayed as they were. The top's stage ran on the same
``5_cts.odb`` three times: in that build and in a scratch folder at 8
threads, and earlier in the trial of run ``grt-slew-place`` at 4 threads.
All three wrote ``6_grt.odb`` ``a2e0d571...`` and read the same figures:

.. code-block:: text

   [14:34:13] 6_grt: WNS 5.7 ps, TNS 0.0 ps, hold -10.7 ps, hold TNS -86.0 ps, slew 282, capacitance 0, fanout 0 misses

The detailed route on that database, in the build at 8 threads and in the
trial at 4, wrote the same ``6_route.odb`` (``f9669403...``) and the same
SPEF, its ``*DATE`` line aside. The top's ECO, closing and later stages on
this flow have run once (run record "Top on the slew-only global-route
repair").

The second build's closing stage at commit ``566a897`` did not finish, so
the top's closing, swap, slew and port hold stages of the release's flow
have still not been run twice.

Release 1.1 from an empty build folder
--------------------------------------

At commit ``9e1624a``, whose flow is that of release 1.1 (commit
``604bca2``), ``make -j2 signoff THREADS=8`` ran in a fresh clone with an
empty build folder (run ``rebuild-1.1``); ``-j2`` let the two syntheses run
side by side. The bank's views were written 34 minutes after the start and
the top's 3 hours 56 minutes after it. Each file that the build wrote was
compared with the release build's, the SPEF's ``*DATE`` line and the GDS's
modification and access dates left out: all 21 of the bank's and all 31 of
the top's came out byte for byte the same. They are every stage's database,
DEF, netlist and extraction, both GDS, the abstracts and the three timing
views of each level, among them:

.. code-block:: text

   fss_bank 6_route.odb 16358d86   final.odb b0603745   fss_bank_slow.lib b6ca1852
   fss_top  6_eco.odb   512ae720   6_close.odb 3a1c12f2   final.odb b4107a6c   fss_top_slow.lib a923d3bb

The top's closing stage stopped once on a pin without access and ran again
in a second session, and so did its slew stage, as in the release build; its
port-hold stage swapped nothing in its first round. The top's ECO, closing,
swap, slew and port-hold stages of this flow have now run twice with the
same result. Both hand-off manifests, which hold the checksums of every
hand-off view, came out the same as the committed ones.

``signoff run`` judged both levels in the clone, with the lock compared, and
read the release's figures (top setup +19.5 ps, hold +2.1 ps, 184.0 mW):

.. code-block:: text

   SIGNOFF PASS fss_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS fss_top: 31 passed; not applicable: frozen, antenna, faults

The project's own checks then ran (``make own-checks``, at the end of
``make signoff``) and gave the release's results: scan shift, flat timing,
layout targets and the bank's stage margins pass; the skew over all
registers (bank 71.0 and 48.8 ps, top 126.2 and 93.6 ps at SS and FF), the
per-net RC fit (bank 67.8%, top 71.0% of nets within 15% at SS) and the
top's detailed-route margin (38.6 ps from sign-off, margin 30 ps) fail, as
listed in ``signoff/pending``, so ``make signoff`` ended with an error.
