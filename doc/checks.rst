Checks beside sign-off
======================

The flow state synchronizer is signed off at two levels, the directory bank
``fss_bank`` and the top ``fss_top`` with its four bank instances. The
``signoff`` command judges each level on its own and times the top with the
bank's Liberty view. The scripts in ``scripts/checks`` measure what it leaves
out: the scan chains end to end, timing across the hierarchy, and the targets
of the specification that it does not judge. Each script prints its progress,
ends with a PASS or FAIL line and exits non-zero on a failure. A check that
cannot run, or meets a file or a line that it cannot read, fails.

Running the checks
------------------

You run the checks with make from the repository's root. Every check runs on
``THREADS`` threads (default 4) and writes to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``make own-checks``
     - every check below at both levels, each one run whatever the others gave,
       with a summary and ``OWN CHECKS PASS`` or ``OWN CHECKS FAIL``
   * - ``make scan-shift-bank``, ``scan-shift-top``
     - scan shift simulation
   * - ``make flat-timing``
     - flat timing of the top
   * - ``make clock-tree-bank``, ``clock-tree-top``
     - clock insertion delay and skew
   * - ``make layout-targets-bank``, ``layout-targets-top``
     - utilization, plain channels and SLVT share
   * - ``make rc-fit-bank``, ``rc-fit-top``
     - pre-route capacitance against extraction
   * - ``make stage-margins-bank``, ``stage-margins-top``
     - each stage's WNS against the sign-off WNS
   * - ``make own-checks-fail``
     - every check on its bad input, which passes only when each check fails

The checks read what the flow has built and never start a flow stage. Each
level is read from its final views once ``build/LEVEL/final.v`` and its
extraction exist. The extraction is ``final_slow.spef`` and ``final_fast.spef``,
or one ``final.spef`` for both corners, since ASAP7 has one set of RC rules.
Until then the checks that read netlists use the placed database:
``build/checks/LEVEL/4_place.v`` and ``4_place_{slow,fast}.spef`` are written
from ``4_place.odb``, with parasitics estimated from placement with the flow's
wire RC. Figures from these views carry no sign-off weight, and the flat timing
says so in its last line.

Scan shift simulation
---------------------

``scan_shift.py`` shifts a pattern through every chain of a level's netlist
and fails on any bit lost. It reads the netlists, flattens the hierarchy, and
traces each chain from ``scan_in[k]`` through buffers, inverters and scan
flops to ``scan_out[k]``. Every ``SDFH`` flop has only QN, so the chain
inverts at each flop, and the trace counts the flops and the inversions of
each chain. A chain that forks, breaks, ends on another port or passes no
flop fails, and so does a scan flop that no chain holds. For the top, the
bank instances are their own netlists, so chains 0 to 15 run through the
banks and every one of the 20 chains is shifted from its input port to its
output port.

The cell models are built at run time in the work folder from the platform's
SS Liberty of the three flavours (``_L``, ``_R`` and ``_SL``). Functions become
assignments and flops and latches become processes. The clock gates, which
latch their enable while the clock is low, and the four SRAMs get behavioural
models. Cells without a view and without pins (taps, fill) become empty
modules. The bench ``scan_shift_tb.sv`` holds ``scan_en``,
``test_mode`` and both resets high, drives ``clk`` and ``hclk`` together at
100 MHz, and gives each chain its own 32-bit LFSR sequence. After a chain's
length it compares every bit that leaves the chain with the bit that entered
that many cycles before, inverted where the chain inverts, until at least 256
bits of every chain have been compared.

Verilator is the default simulator. The top takes about 3 minutes, most of it
compiling. ``--simulator icarus`` runs the same bench four-state, which counts a
bit that is unknown as lost, in about 8 minutes for the top.

Flat timing of the top
----------------------

``flat_timing.py`` times the top in OpenSTA with each bank instance linked
as the bank's netlist, not its Liberty view, and each bank's SPEF read on its
instance (``read_spef -path u_bankN``). One session runs for each mode
(``flow/fss_top/func.sdc`` and ``shift.sdc``) and each corner (slow and
fast), with one corner loaded in each, and the sessions run side by side. The
clocks are propagated once the final views are read and ideal on the placed
views. Every SRAM gets the 10% derate, because each level's SDC names only
its own SRAMs. The check reports setup and hold WNS and TNS for each mode and
corner and fails on any negative slack. It also fails when the drivers
without parasitics outnumber 2% of the instances, which catches a SPEF that
does not match its netlist. Only a driver whose net reaches a load is counted.
The tree builder's dummy clock loads and the unread outputs of SRAMs and input
ports have no wire to extract, and they are reported apart as dangling
drivers. A listed driver that the netlist does not hold makes the count
unread, and the check fails. A driver whose net is annotated for only some of
its loads is not counted, and the 2% limit allows about 3,400 loaded drivers
without parasitics at the top.

The port budgets of the top's SDC are set with ``at_mean_arrival``, which
takes as reference pin the register nearest the mean clock arrival over the
registers that the session holds. Read in the flat session, the SDC would
average over the banks' registers too, which the clock reaches earlier than
the top's own, so every port budget would start from an earlier edge than in
sign-off. The check therefore resolves the constraints first, as sign-off
does: for each mode and corner, an OpenROAD session reads the technology,
cell, SRAM and bank LEFs, links the top's netlist with the bank's Liberty
view, reads the top's SPEF and the mode's SDC, and writes the result with
``write_sdc`` to ``MODE_CORNER.sdc`` in the work folder. The LEFs make the
SRAMs and the banks block masters, whose clock pins the mean leaves out. The
flat session then reads that file in place of the mode's SDC, and the check
prints the reference pin that each clock was given.

.. list-table::
   :header-rows: 1

   * - Input
     - Make variable or path
   * - bank Liberty view, one for each corner
     - ``CHECKS_BLOCK_LIBS_fss_top``
   * - bank LEF
     - ``CHECKS_BLOCK_LEF_fss_top``
   * - work folder
     - ``build/checks/fss_top/flat_timing``

A missing input, a constraints session that fails or writes nothing, and a
flat session that cannot run all fail the check. On the final views of the
top (about 171,000 instances with its banks), each constraints session takes
about 45 s and each flat session about 2 minutes with four running at once.

Clock insertion delay and skew
------------------------------

``clock_tree.py`` reports, for each clock at the slow and the fast corner in
the functional mode, the earliest and latest arrival at the registers and
their difference, the skew. The bank is timed alone and the top flat, so the
top's figures include the banks' registers. The session takes the 5% on-chip
variation derates off before it reads the arrivals, because the skew of a tree
is the spread of its nominal arrivals. With the derates on, the late maximum
less the early minimum counted about a tenth of the insertion delay as skew
(27.7 ps of the bank's 105.6 ps at SS, at commit ``e3c5670``). A clock whose port drives more
than 64 pins directly has no tree yet, and the check fails without a figure.

The skew limit comes from the sign-off rule for registers on port paths,
which on ASAP7 must lie within 5% of the period or 30 ps of the mean arrival
(sign-off applies 50 ps on ``clk`` and 200 ps on ``hclk``).
The mean lies between the earliest and the latest register, so a skew within
the smaller of the two bounds keeps every register within that distance of
the mean, whichever bound the rule applies.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Skew limit (ps)
   * - ``clk``
     - 1000
     - 30
   * - ``hclk``
     - 4000
     - 30

Utilization, channels and SLVT share
------------------------------------

``layout_targets.py`` reads a placed or routed database, or a DEF with its
LEF files.

.. list-table::
   :header-rows: 1

   * - Target
     - Level
     - Rule
   * - utilization: standard cells, taps, tree and repair buffers, and macros
       over the core, fill and decap cells aside
     - bank
     - 45% to 55%
   * - plain channel width
     - top
     - at most 12 um
   * - SLVT cells among the level's own cells, taps, fill and macros aside
     - both
     - at most 35%

For every side of every macro, the check finds the nearest facing macro or
the core edge. The four banks stand in two columns and two rows, which leave
four placement regions: the west region and the east region beside the
columns, the hub between them and the spine between the rows. A gap that lies
wholly in one of these regions belongs to its logic and is listed but not
judged. Every other gap is a plain channel. On the current floorplan these
are the strips between the banks and the north and south core edges. Note
that the 18.4 um strips beside the tracker RAM lie in the hub and are not
counted as channels.

RC fit
------

``rc_fit.py`` compares the wire capacitance of the flow's pre-route estimate
with that of the extraction, on every signal and clock net whose pins span
more than 20 um (half the perimeter of their bounding box). The estimate is
OpenROAD's placement estimate with the flow's ``set_rc.tcl``, computed on the
routed database itself, and the extraction is the final SPEF. Each is read
in a session of its own at each corner, so that a net missing from the SPEF
shows as a miss and never as a match.

.. list-table::
   :header-rows: 1

   * - Rule, at both levels and both corners
     - Limit
   * - sum of the estimate against the sum of the extraction
     - within 5%
   * - nets whose estimate lies within 15% of their extraction
     - at least 90%

The check prints the capacitance factor that would make the totals equal,
which is the figure to carry into ``flow/tech/settings.tcl``. Until a routed
database and its extraction exist, it fails with ``no extraction yet``.
``nets_CORNER.tsv`` in its work folder lists every compared net.

Stage margins
-------------

``stage_margins.py`` reads each stage's setup margin from the generated
``build/tech/tech.tcl``, each stage's WNS from
``build/LEVEL/reports/N_STAGE_timing.txt`` and the sign-off WNS from
``build/signoff/LEVEL/report.json``. The sign-off WNS is the worst functional
setup slack of a full run. It fails when a stage's WNS lies further from the
sign-off WNS than its margin, in either direction, and when a stage with a
margin has no report. A report such as ``6_grt_initial_timing.txt``, with a
step after the stage's name, comes before the stage's repair and is listed
only. Until a full sign-off run exists, it fails with ``no sign-off run yet``.

Bad inputs
----------

``make own-checks-fail`` runs each check on an input that breaks its rule and
passes only when the check fails with the expected lines.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input in ``tests/cases``
     - Expected failure
   * - ``scan-shift-fails``
     - ``checks_scan_lost_bit.v``, three chains. One runs behind a clock gate
       whose enable and test enable are tied low, one has an inverter between
       flops and one has its flops at different clock-buffer depths.
     - chain 1 loses bits and chains 0 and 2 lose none
   * - ``flat-timing-fails``
     - ``checks_flat_top.v`` with ``checks_flat_block.v`` as its block,
       ``checks_flat_block.lib`` and ``.lef`` as the block's views for the
       constraints, ``checks_flat_fast_clock.sdc`` (a 60 ps clock) and
       parasitics from ``checks_flat_spef.py``
     - negative setup slack at the slow corner
   * - ``flat-annotation-fails``
     - ``checks_flat_dangling_top.v`` (the small top with two drivers that
       reach no load) and the block's SPEF without net ``n3``, under
       ``checks_flat_clock.sdc`` (a clock that every path meets), and a
       technology file ``checks_flat_unknown_driver.tcl`` whose unannotated
       driver listing names a cell that the netlist does not hold
     - one driver without parasitics (11.1% of the instances) at both corners
       with the two dangling drivers counted apart, and an unread count
   * - ``clock-tree-fails``
     - ``checks_clock_skewed.v`` and ``.sdc``, a tree with one branch four
       buffers deeper than the other
     - skew over 30 ps at both corners
   * - ``layout-targets-fails``
     - ``checks_layout_bad_bank.def`` holds the SRAMs and 20 inverters, 12 of
       them SLVT. ``checks_layout_bad_top.def`` with ``checks_layout_bank.lef``
       places ``u_bank0`` 15 um below the north core edge.
     - bank utilization and SLVT share, and a 15.8 um channel at the top
   * - ``rc-fit-fails``
     - the placed bank with its own estimate scaled by 1.25 by
       ``checks_rc_fit_scaled_spef.py``, compared with ``--allow-unrouted``,
       and a missing extraction
     - the total 20% off at both corners, and ``no extraction yet``
   * - ``stage-margins-fails``
     - ``checks_margins_reports`` and ``checks_margins_signoff.json``, with
       the place stage 93.5 ps from the sign-off WNS
     - the place stage outside its 80 ps margin

Limits
------

- The scan shift runs two-state in Verilator, so an unknown value is not seen
  as such. The Icarus run sees it.
- The clock figures are read in the functional mode only.
- The RC fit judges the placement estimate. The global-route estimate, which
  the flow uses from global routing on, is not compared.
- The channel rule trusts the two-by-two bank grid to define the regions. A
  floorplan with the banks elsewhere fails to be read.
