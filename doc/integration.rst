Integration notes
=================

The flow state synchronizer (``fss_top``) sits between the packet parser and
the local state engine of a firewall node. It takes descriptors on two
192-bit parser streams at its west edge and decides for each one whether this
node owns the flow, already knows the remote owner or must ask the cluster.
Every descriptor then leaves with an 8-bit verdict on one of two 200-bit
egress streams at the east edge, where installs from the state engine also
enter. The cluster link is at the north edge. The AHB-Lite register slave,
the clocks, the resets and the scan ports are at the south edge. The block
runs at 1.0 GHz on ASAP7. You receive it as one hard macro, ``fss_top``, which
contains four placements of the hardened directory bank ``fss_bank`` and three
SRAMs of its own.

The chip carries two copies. Each copy is a complete block with its own
clock, reset, register, scan and supply pins, and both copies are placed from
the same views. What the block does at its ports is given in the interface
specification ("Interface of the flow state synchronizer"), and how it was
built in the physical design guide.

The views in ``handoff/fss_top`` are those of the top of commit ``8c78a1b``
(run ``slew-rounds``). That top was laid out at commit ``078a22a`` (run
``driver-sizing``), and its closed database was finished by the swap, slew
and port hold stages of commit ``8c78a1b`` (run record "Four faults at the
ports, and the top laid out again", section "Slew stage in two rounds"). It
gives ``SIGNOFF PASS`` with 30 checks passed, setup +2.0 ps and hold
+5.6 ps. The views in ``handoff/fss_bank`` are those of the bank of run
``port-clock`` (commit ``0aed41c``). That layout is byte for byte the one of
the bank's earlier run ``resistance-aware`` (commit ``69cc059``), later
builds from an empty build folder (runs ``port-faults`` and
``driver-sizing``) wrote it again byte for byte, and it gives ``SIGNOFF
PASS``. Every figure of ``fss_top`` in these notes is one of run
``slew-rounds``, except where it is marked as one of release 1.1's top (run
``slew-repair``, commit ``863979d``). Where a figure was not recorded for
run ``slew-rounds``, the table says so.

The present RTL, which mends the tracker's update slot, has no finished
layout of the top, so these are the last finished views of it. Their RTL,
that of commit ``8c78a1b``, still has the fault that the mend removes: a
last time-out can wait without bound behind responses, and the time-out
bounds of the interface specification (section "Where requests meet") do
not hold for it. The bank's RTL is the same in both.

Views
-----

- Each output of a timing view has one clock-to-output table, taken from the
  late analysis. A timer that reads the view for hold therefore sees the
  block's earliest outputs a few ps late. The top gives paths launched in a
  bank 10 ps more hold target for this reason (physical design guide, section
  "Timing views and hand-off"). Give paths from the block's outputs the same
  margin in your hold repair.
- The views are written without the driving cell that the constraints put on
  the clock ports. Their clock-tree arcs therefore hold the tree alone.
- Each input of a view has one setup and one hold figure, taken at the edge
  of a ``BUFx4`` driver (about 16 ps) and without the early derate on the
  block's own clock. On earlier layouts of the top, flat timing read a
  bank's inputs up to 35 ps worse than the bank's view did where the top
  brought a 139 to 188 ps edge to them, and 63.7 ps worse behind a 269 ps
  edge. The top's closing stage therefore allows 7 ps plus 0.17 ps for each
  ps of edge above 16 ps on every bank input, and its slew stage puts a
  repeater on each bank input with more than 150 ps of slew on a path within
  100 ps of its setup limit (physical design guide, sections "Closing, swap
  and port hold stages (top)" and "Timing views and hand-off"). The top's
  own views are written the same way, and their figures are further off,
  because the top's clock reaches its registers later. For
  ``link_tx_ready`` and ``prs0_desc[100]`` the slow view's setup was 23.2
  and 21.3 ps smaller, and the fast view's hold 22.5 and 22.2 ps smaller,
  than the same session read with the derates at the ``BUFx4`` edge. This
  was measured on the views of release 1.0 (run ``view-margin``) and not on
  those of run ``slew-rounds``, which are written the same way. Add about
  25 ps to the setup and the hold of every input of ``fss_top``, more where
  you bring a slow edge, or time the chip flat.
- Timing repair can clone a net in the top and name the clone after its flat
  original, so that the name holds a hierarchy separator (on an earlier
  layout, ``clonenet_1_u_crossbar/...``). The netlist writes each such name
  as one escaped name and the SPEF escapes its separators. A timer that
  walks such a name through the hierarchy, instead of looking it up whole,
  drops its parasitics.
- The constraints source the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets every port
  budget from the mean clock arrival at the block's registers. Read them where
  those procedures are installed. The budgets that the chip must meet are
  given in the section Port budgets below.
- The paths that touch an SRAM are timed with the SRAMs' typical-only views
  and a 10% derate. Every figure on them is an estimate.

Outline and pins
----------------

.. list-table:: Outline (die read from the abstracts in the hand-off views;
   core and cell figures from the sign-off and the layout-target check of run
   ``slew-rounds``, commit ``8c78a1b``, for the top and from the final
   database of run ``port-clock``, commit ``0aed41c``, for the bank)
   :header-rows: 1

   * - Item
     - ``fss_top``
     - ``fss_bank``
   * - die
     - 441.558 x 214.650 um
     - 141.696 x 96.120 um
   * - die area
     - 94,780.4 um2
     - 13,619.8 um2
   * - core
     - 439.398 x 212.490 um
     - 139.536 x 93.960 um
   * - utilization (cells and macros over the core)
     - not recorded for this layout
     - 52.6%
   * - placed standard cells
     - 61,159 (counted by the layout-target check)
     - 28,167
   * - area of the level's own standard cells
     - 9,525.4 um2
     - 3,914.9 um2
   * - signal routing layers
     - M2 to M7
     - M2 to M6
   * - supply pins
     - M9 straps
     - M6 straps

The top's signal pins lie on the die edge, two tracks apart or more, and their
centres lie at 0.012 um plus a multiple of 0.048 um from the block's origin on
both axes. Place each copy so that they fall on your M4 and M5 tracks.

.. list-table:: Signal pins of ``fss_top`` by edge and layer, with centres in
   um from the lower-left corner in R0 (read from the abstract in the hand-off
   views of run ``slew-rounds``, commit ``8c78a1b``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Centres along the edge
   * - west
     - M4
     - 388
     - ``prs0_*`` (194), ``prs1_*`` (194)
     - y = 110.364 to 128.892 and 87.708 to 106.236
   * - east
     - M4
     - 532
     - ``egr0_*`` (201), ``egr1_*`` (201), ``ins_*`` (130)
     - y = 123.228 to 142.428, 72.156 to 91.356 and 159.420 to 171.804
   * - north
     - M5
     - 260
     - ``link_tx_*`` (130), ``link_rx_*`` (130)
     - x = 207.324 to 219.708 and 228.156 to 240.540
   * - south
     - M5
     - 159
     - ``ahb_*`` (113), ``clk``, then ``hclk``, ``hresetn``, ``rst_n``,
       ``scan_en``, ``test_mode`` (5), then ``scan_in`` and ``scan_out`` (40)
     - x = 200.988 to 211.740, 220.764, 223.836 to 224.220 and 228.828 to
       232.572
   * - all
     -
     - 1,339
     -
     -

``VDD`` and ``VSS`` are the M9 straps described under Power.

Orientation
~~~~~~~~~~~

The block was placed, timed and signed off in R0, and its abstract carries no
``SYMMETRY`` statement. MX, MY and R180 keep the west and east pins on M4, the
north and south pins on M5 and the supply straps on M9 in the directions in
which the kit routes those layers, and a copy can be placed in any of them.
A mirrored copy moves each interface to the opposite edge and shifts its pin
and strap positions, and its origin and its bumps must follow. The drop in
those orientations has not been computed. A rotation by 90 or 270 degrees
would turn the M4 and M5 pins and the M9 straps across their layers'
directions, and must not be used.

Clocks
------

``hclk`` is asynchronous to ``clk``. You can derive the two from unrelated
sources with any phase. Every path between them passes the AHB bridge, which
carries one transfer at a time through two-flop synchronizers with its data
held. Inside the block each such path is bounded to one core period, with no
hold check (flow guide, section "Exceptions"), and nothing between the two
clocks needs timing at the chip level.

.. list-table:: Clocks (constraints of both modes)
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
     - Drives
   * - ``clk``
     - 1,000 ps
     - 10,000 ps
     - 30 ps, 8 ps
     - everything but the AHB slave, the four banks included
   * - ``hclk``
     - 4,000 ps
     - 10,000 ps
     - 30 ps, 8 ps
     - the AHB slave and its side of the bridge

Both trees start at their pins on the south edge. The root of ``clk`` stands
near the die centre, and the top's tree is balanced to the banks' internal
insertion delay. When you time the chip with propagated clocks, your timer
takes the insertion delay of each copy from the views' clock-tree arcs, given
below. While your clocks are still ideal, set the early latency of each
copy's ``clk`` and ``hclk`` pins to the ``min_clock_tree_path`` less the
``max_clock_tree_path`` and leave the late latency at 0: OpenSTA then captures
the block's inputs the whole tree latency before the edge and launches its
outputs from the edge, about as propagated clocks do once your tree feeds the
pin early by the ``max_clock_tree_path``. With ideal clocks it leaves the
clock-tree path out of the launch, so a late latency of minus the whole
latency, which the top sets on its banks while placing (physical design
guide, section "Placement"), reads the block's outputs about the whole latency
early.

.. list-table:: Clock-tree arcs of ``fss_top``, rising edge (read from the
   timing views of run ``slew-rounds``, commit ``8c78a1b``)
   :header-rows: 1

   * - Clock, corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
   * - ``clk``, SS
     - 149.8 ps
     - 512.6 ps
   * - ``clk``, TT
     - 120.7 ps
     - 395.2 ps
   * - ``clk``, FF
     - 103.4 ps
     - 328.6 ps
   * - ``hclk``, SS
     - 94.4 ps
     - 106.9 ps
   * - ``hclk``, TT
     - 70.9 ps
     - 80.2 ps
   * - ``hclk``, FF
     - 57.8 ps
     - 65.6 ps

.. list-table:: Skew of ``fss_top`` (sign-off and the own clock-tree check of
   run ``slew-rounds``, commit ``8c78a1b``)
   :header-rows: 1

   * - Clock
     - Skew of the port registers about the mean (sign-off, limit)
     - Skew over all registers, flat with the banks (own check)
   * - ``clk``
     - 35.8 ps at the worst corner (50 ps), passed; each corner's figure not
       recorded for this layout
     - 166.1 ps at SS and 104.7 ps at FF
   * - ``hclk``
     - passed (200 ps); the figure was not recorded for this layout
     - not recorded for this layout

The port budgets count from the mean clock arrival at the block's registers.
Sign-off's reading of that arrival, and the earliest and latest register of
the own check, were not recorded for this layout. The own check reads the
skew without the on-chip variation derates, at SS and FF only. Its limit of
30 ps is the project's own and stays open (see Open items). Sign-off's limit
applies to the registers at the ports, whose spread is what the port budgets
depend on.

Resets
------

Both resets are active low, asserted asynchronously at the pin and
synchronized inside the block in their own domain. You need no synchronizer
of your own and can release them in either order. A reset takes
effect within 3 cycles of the pin's fall in its domain's own clock and ends
within 3 cycles of its rise. Its minimum length is counted in cycles of both
clocks, and both clocks must run while it is held. The constraints time each
reset pin only by a bound of one core period from the pin to its
synchronizer, with no hold check and no port budget. You can drive it from
any domain.

.. list-table:: Resets (interface specification, section "Resets")
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Applied alone
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``hclk`` cycles
     - the whole core domain: registers, counters, pending entries with their
       held descriptors, open queries, owner tables and directories
     - Held descriptors and open queries are discarded. ``prsN_ready``,
       ``ins_ready`` and ``link_rx_ready`` fall, and so do ``egrN_valid`` and
       ``link_tx_valid``. After the reset the block clears its tables and
       raises ``prsN_ready`` and ``ins_ready`` within 300 cycles. The AHB
       slave keeps working, and a transfer that meets the core domain in
       reset may end with ERROR.
   * - ``hresetn``
     - 4 ``hclk`` cycles and 16 ``clk`` cycles
     - the AHB slave and its side of the bridge
     - ``ahb_hreadyout`` stays high with OKAY, and a transfer in progress is
       abandoned. The core domain, its registers and all its traffic go on
       unchanged.

The interface specification gives the full behaviour of each reset alone and
of both together.

Port budgets
------------

A budget is the part of the period that the chip may use outside the block,
as an input delay on an input and as an output delay on an output. It counts
from the mean clock arrival at the block's registers, as the constraints
compute it in each session. The minimum delays are 0 ps in every mode. An input
must therefore hold its value until that arrival, and an output changes no
earlier than it. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every
input and that every output carries 4 fF. If your drivers are weaker or your
loads larger, time the block again with your own values.

Every data input goes straight to a register and every data output comes from
one, with buffers only between pin and register. Two paths are exceptions,
because their protocols need them. ``link_tx_ready`` selects directly whether
the ``link_tx`` output registers hold or load, and the AHB address-phase
inputs feed the logic in front of the ``ahb_hreadyout`` register. Both still
meet the budgets below.

.. list-table:: Port budgets of ``fss_top``, the largest delay outside the
   block (constraints of each mode)
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - ``func``
     - ``shift``
   * - ``prs0_valid``, ``prs0_desc``, ``prs1_valid``, ``prs1_desc``
     - in
     - ``clk``
     - 400 ps
     - 2,000 ps
   * - ``prs0_ready``, ``prs1_ready``
     - out
     - ``clk``
     - 400 ps
     - 2,000 ps
   * - ``ins_valid``, ``ins_data``
     - in
     - ``clk``
     - 450 ps
     - 2,000 ps
   * - ``ins_ready``
     - out
     - ``clk``
     - 450 ps
     - 2,000 ps
   * - ``egr0_valid``, ``egr0_data``, ``egr1_valid``, ``egr1_data``
     - out
     - ``clk``
     - 450 ps
     - 2,000 ps
   * - ``link_tx_ready``, ``link_rx_valid``, ``link_rx_data``
     - in
     - ``clk``
     - 550 ps
     - 2,000 ps
   * - ``link_tx_valid``, ``link_tx_data``, ``link_rx_ready``
     - out
     - ``clk``
     - 550 ps
     - 2,000 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - in
     - ``hclk``
     - 2,000 ps
     - 2,000 ps
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - ``hclk``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     - ``clk``
     - 500 ps
     - 2,000 ps
   * - ``scan_in[19]``, ``scan_out[19]``
     - in, out
     - ``hclk``
     - 2,000 ps
     - 2,000 ps
   * - ``scan_en``, ``test_mode``
     - in
     -
     - held at 0
     - held at 1
   * - ``rst_n``, ``hresetn``
     - in
     -
     - at most 1,000 ps from the pin to the synchronizer
     - at most 1,000 ps from the pin to the synchronizer

The slack that the block leaves against these budgets is given under Timing
results.

Power
-----

The top's grid repeats the bank's rails and straps for its own cells and adds
M7 straps, which join the banks' M6 supply pins, and an M8 and M9 mesh. The
M9 straps are the block's supply pins, and no signal routes above M7. The
block is fed from flip-chip bumps on M9. Each 16 um pad sits over the three M9
straps of its rail.

.. list-table:: Upper supply layers of ``fss_top`` (power grid of the top)
   :header-rows: 1

   * - Layer
     - Straps
   * - M7
     - 0.544 um, a VDD and VSS pair every 5.4 um across the die
   * - M8
     - 1.6 um, the two rails alternating every 3 um across the core
   * - M9
     - 1.6 um, three of one rail 6 um apart under each bump column, running
       the full core height. Each rail's columns stand 50 um apart, and the
       two rails' columns 25 um apart.

.. list-table:: Bumps of one copy in R0, in um from the block's lower-left
   corner (sign-off configuration of the top, and the abstract in the
   hand-off views of run ``slew-rounds``, commit ``8c78a1b``)
   :header-rows: 1

   * - Rail
     - Bump centres
     - Bumps
     - M9 straps in the abstract
   * - ``VDD``
     - x = 38.58 + 50i (i = 0 to 7), y = 38.58 + 50j (j = 0 to 3)
     - 32
     - 26
   * - ``VSS``
     - x = 13.58 + 50i (i = 0 to 8), y = 13.58 + 50j (j = 0 to 3)
     - 36
     - 27

The two ``VDD`` straps nearest the east edge (x = 432.58 and 438.58) have
no bump above them, because a pad there would reach past the die edge. Your
bump map must put a bump of the right rail over each of these positions
in both copies. With a uniform bump grid of the same pitch, that means placing
the two copies a whole number of 50 um apart on both axes. A mirrored copy has
its strap columns at mirrored positions, and its bumps must follow them.

Each rail may drop 3% in static analysis, and the block takes all of it,
1.0% inside each bank and 2.0% in the top, counted from ideal supplies at its
bumps (specification, section "Clock tree and power"). The two levels' drops
add at a bank's supply pins. Any drop in your bumps, redistribution layer or
package comes on top of the block's.

.. list-table:: Static drop (sign-off of run ``slew-rounds``, commit
   ``8c78a1b``, for the top and of run ``port-clock``, commit ``0aed41c``, for
   the bank)
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Worse rail
     - ``VDD``
     - ``VSS``
     - Fed at
   * - ``fss_top``
     - 2.0%
     - 1.68%
     - not recorded for this layout
     - not recorded for this layout
     - the bump positions above
   * - ``fss_bank``
     - 1.0%
     - 0.51%
     - 0.40% (2.8 mV, at a directory SRAM)
     - 0.51% (3.6 mV, at a register of the update unit by the east edge)
     - its M6 supply pins

For comparison, release 1.1's top (commit ``863979d``) dropped 1.68%
(11.8 mV) on ``VDD``, at ``u_bank2``, and 1.45% (10.2 mV) on ``VSS``, at
``u_bank1``.

.. list-table:: Power of one copy at TT on the testbench's sustained workload,
   ``clk`` at 1.0 GHz and ``hclk`` at 250 MHz (sign-off of run
   ``slew-rounds``, commit ``8c78a1b``, for the top and of run ``port-clock``,
   commit ``0aed41c``, for the bank)
   :header-rows: 1

   * - Figure
     - ``fss_top``
     - ``fss_bank``
   * - total
     - 185.3 mW, the four banks included
     - 33.2 mW
   * - clock network
     - not recorded for this layout (release 1.1, commit ``863979d``:
       8.3 mW)
     - 2.3 mW
   * - SRAMs, and at the top the four banks
     - not recorded for this layout (release 1.1, commit ``863979d``:
       152.4 mW)
     - 27.1 mW
   * - leakage of the level's own cells
     - not recorded for this layout (release 1.1, commit ``863979d``:
       0.59 mW)
     - 0.72 mW
   * - each clock's share (``clk``, ``hclk``)
     - not measured
     - not measured

The activity comes from a simulation without cell delays and leaves glitch
power out, and the SRAMs count at the figures of the specification's section
"Clock tree and power" (2 mW for each 256x34, 3 mW for each 128x64 and 5 mW
for each 256x128 or 64x256). Power and drop are therefore estimates.

Scan
----

The block has full scan with 20 chains, none of which mixes clocks. Chains 0
to 15 run through the banks, four for each bank in instance order
(``u_bank0`` holds chains 0 to 3). Chains 16 to 18 are the top's own on
``clk`` and chain 19 is the top's own on ``hclk``. Every scan flop has only
an inverted output and inverts the chain at each flop. A chain with an odd
count of inversions delivers the complement of what entered it.

.. list-table:: Scan chains (chain reports and the scan shift check on the
   bank's final netlist of run ``resistance-aware``, commit ``69cc059``, and
   the scan shift check of run ``slew-rounds``, commit ``8c78a1b``, for the
   top)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` inverted
   * - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - ``clk``
     - 1,026
     - no
   * - 3, 7, 11, 15 (the last of each bank)
     - ``clk``
     - 1,027
     - yes
   * - 16, 17, 18
     - ``clk``
     - not recorded for this layout
     - not recorded for this layout
   * - 19
     - ``hclk``
     - not recorded for this layout
     - not recorded for this layout

The scan shift check of run ``slew-rounds`` shifted all 20 chains end to end,
28,161 flops in all. The length of each of the top's own chains, and
whether it inverts, were not recorded for this layout, so read them from the
netlist before you write patterns.

To shift, hold ``scan_en`` and ``test_mode`` high and run both clocks at
100 MHz. With ``scan_en`` high every register shifts on its chain and every
clock gate is open. ``test_mode`` reaches the banks and no logic reads it,
because the clock gates take their test enable from ``scan_en`` and the
resets have no bypass. The constraints hold it high in ``shift`` and low in
``func``, and you should drive it the same way. The scan shift simulation
held both resets inactive and drove ``clk`` and ``hclk`` together. In
functional use ``scan_en`` and ``test_mode`` must be low.

Keep-outs and halos
-------------------

The abstract obstructs M1 to M9 over the whole outline, so you can neither
route nor place over a copy. The repository gives no halo for the chip to
keep around it. The keep-outs below lie inside the block and need nothing
from you.

.. list-table:: Keep-outs inside ``fss_top`` (floorplan and power grid of the
   top)
   :header-rows: 1

   * - Item
     - Size
   * - halo around each bank and SRAM, with no rows
     - 2.0 um
   * - core margin, between the die edge and the rows
     - 1.08 um
   * - soft placement blockage in the spine between the bank rows, beside
       both bank columns, kept for the repeaters of the two die crossings
     - 20 um high less a 2.0 um halo on each side

Timing results
--------------

Sign-off timed the top with the banks' timing views. The project's own flat
timing then timed it with the banks' netlists and parasitics in their place.

.. list-table:: Timing (sign-off and the own flat timing check of run
   ``slew-rounds``, commit ``8c78a1b``, for the top; the bank's figures were
   read in its run ``resistance-aware``, commit ``69cc059``, whose layout run
   ``port-clock`` repeats)
   :header-rows: 1

   * - Result
     - ``fss_top``
     - ``fss_bank``
   * - setup WNS, ``func``, at SS, TT and FF
     - +2.0 ps at SS, the worst of every corner and mode; TT and FF not
       recorded for this layout
     - +65.2, +165.2 and +208.9 ps
   * - hold WNS, ``func``, at SS, TT and FF
     - +5.6 ps, the worst of every corner and mode; each corner's figure not
       recorded for this layout
     - +36.6, +21.4 and +8.4 ps
   * - setup WNS, ``shift``, at SS
     - not recorded for this layout
     - +7,667.1 ps
   * - hold WNS, ``shift``, at FF
     - not recorded for this layout (+5.6 ps or more, as above)
     - +8.4 ps
   * - worst setup path, ``func``, SS
     - not recorded for this layout
     - from the update unit's install flag (``s5_install``) to a match
       register of the lookup (``r6_match``)
   * - worst hold path, ``func``, FF
     - not recorded for this layout
     - from one lookup stage's descriptor register to the next
       (``r5_desc`` to ``r6_payload``)
   * - output ports, setup at SS and hold at FF
     - not recorded for this layout
     - +100.8 and +30.6 ps
   * - flat timing, setup at SS and hold at FF, ``func``
     - +2.0 ps (``link_tx_ready`` into the tracker's
       ``staging_data[38]``) and +4.0 ps (bank 0's ``out_data[15]`` into
       the merge's queue)
     -
   * - flat timing, setup at SS and hold at FF, ``shift``
     - +788.1 and +6.7 ps
     -
   * - worst slew of any pin at SS (kit limit 320 ps)
     - within the limit (sign-off's electrical check, 13 of 13 items
       passed); the figure was not recorded for this layout
     - 276.1 ps
   * - worst slew at a clock pin at TT (limit 60 ps)
     - 26.5 ps
     - 26.3 ps

Flat timing reads the paths into the banks' inputs worse than the views do
(section Views). The top's closing stage keeps a margin for that on every
bank input, and its slew stage puts repeaters on slow bank inputs near their
setup limit. Flat timing passes, with 2.0 ps on a path from
``link_tx_ready`` that ends at the top's own registers.

What sign-off checked
---------------------

The ``signoff`` command judged each level on its own. Each row below names
what it left out or estimated, as its reports state.

.. list-table:: Sign-off of run ``slew-rounds`` (commit ``8c78a1b``) for the
   top and of run ``port-clock`` (commit ``0aed41c``) for the bank
   :header-rows: 1

   * - Check
     - ``fss_top``
     - ``fss_bank``
     - Left out or estimated
   * - verdict
     - ``SIGNOFF PASS``, 30 checks passed
     - ``SIGNOFF PASS``, 29 checks passed
     -
   * - testbench on RTL and on the synthesized and final netlists
     - pass
     - pass, through the top
     -
   * - coverage of lines and branches
     - 98.9% and 98.5%
     - 100% and 100%
     -
   * - mutants caught, all and control
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
     -
   * - goals
     - pair rate 2000, bank rate 1000 and release rate 1000 descriptors per
       1,000 cycles, pass latency 10 cycles, and die area
     - die area, pass
     -
   * - equivalence of the final netlist with the synthesized one and with the
       RTL
     - pass
     - pass
     - compared with ``scan_en`` and ``test_mode`` low only, ``scan_out`` not
       compared
   * - structure and clock-domain crossings
     - pass
     - pass
     - crossings searched in ``func`` only, by structure, with the data's
       stability left to the testbench
   * - setup, hold, slew, capacitance, constraints and exceptions at SS, TT
       and FF in both modes
     - pass
     - pass
     - SRAM paths are estimates, and the top is timed with the banks' views,
       not flat
   * - port-register skew and clock slew
     - pass
     - pass
     -
   * - placement, macros, grid and routing
     - pass
     - pass
     - the bank's views were compared with its layout, the top's own views
       were not
   * - DRC
     - pass
     - pass
     - the deck ran on a sample of the die's windows (36 of 150 in the bank;
       at the top the count was not recorded for this layout, and release
       1.1's top, commit ``863979d``, ran on 198 of 990), markers in rules
       that stock blocks also break were not judged, and the SRAMs are black
       boxes
   * - LVS
     - pass
     - pass
     - the kit has no LVS deck, and metal and vias were traced to the cells'
       pins and no device was extracted, the SRAMs are black boxes, and the
       top traced the banks to their pins only
   * - antennas
     - not applicable
     - not applicable
     - the kit has no antenna rules
   * - power and static drop
     - pass
     - pass
     - zero-delay activity, the SRAMs at their stated power, ideal supplies
       at the feed points

What was not checked
--------------------

The SRAMs have typical-only views. Every timing figure on an SRAM path, and
the power and drop of every SRAM, is therefore an estimate. They have no
layout, and DRC and LVS stopped at their pins.

The top was judged in R0 only, with its bumps at the positions in the table
of bumps. Two copies side by side, your bumps, redistribution layer and
package, and the chip's own timing and test were not part of this work. No
test patterns were generated or run, and only the shift through every chain
was simulated. The top's own abstract and timing views were written by the
flow and were not compared with its layout by sign-off. Only the static drop
was computed.

The flow mirrors cells in database order. Every stage of the bank wrote the
same bytes in a second build on a newly set-up machine, and two later builds
from an empty build folder wrote its views again byte for byte. The top of
run ``slew-rounds`` was not built in one run from an empty build folder. Its
stages through the closing stage come from such a build of commit
``078a22a``, whose flow up to there is that of commit ``8c78a1b``, and its
swap, slew and port hold stages, extraction and views from commit
``8c78a1b``. Its stages through the ECO read the same figures in two builds
on different machines (runs ``port-faults`` and ``driver-sizing``), and in
the first of them a second build on another thread count wrote the same
bytes through the tree stage.

The limits' goals were judged in both levels' sign-off runs and met: the
die area of each level (94,780.4 um2 against 95,000 at the top, 13,619.8 um2
against 13,900 in the bank), and at the top the bench's release rate of at
least 950 (1000), with its pair rate, bank rate and pass latency.

Open items
~~~~~~~~~~

``signoff/pending`` lists the project's own checks that stay open. None of
them is a check of the ``signoff`` command, and none changes a view.

.. list-table:: Rows of ``signoff/pending`` (own checks of run
   ``slew-rounds``, commit ``8c78a1b``, for the top and of run ``port-clock``,
   commit ``0aed41c``, for the bank)
   :header-rows: 1

   * - Row
     - Limit
     - Figure
     - What it means for you
   * - ``clock-tree``, skew over all registers at nominal arrival
     - 30 ps
     - bank 71.0 ps at SS and 48.8 ps at FF, top 166.1 ps at SS and
       104.7 ps at FF on ``clk`` (``hclk`` not recorded for this layout)
     - The port budgets depend on the port registers' skew, which sign-off
       passed, and not on this figure.
   * - ``rc-fit``, pre-route capacitance against extraction on nets over
       20 um
     - 5% in total, 15% on nine nets in ten
     - bank +0.1% and 67.8% of nets, top +0.2% and 71.9% of nets (71.7% at
       FF), on the resistance-aware global-route estimate at SS
     - The estimate is the flow's own. The views come from the extraction.
