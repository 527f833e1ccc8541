Physical design guide
=====================

The directory bank ``fss_bank`` is hardened once and placed four times in
``fss_top``. Both levels go through the same OpenROAD stages after synthesis:
floorplan, power grid, scan flop swap, placement, clock tree, global route,
detailed route and fill, and a timing ECO, and KLayout then streams the GDS.
The stages are plain Tcl
in ``flow/scripts``, and each level adds its own floorplan, power grid,
scan chain plan and flow settings (``block.mk``) in ``flow/fss_bank`` and
``flow/fss_top`` (flow guide, section "Reusing the flow for a new block").
Every script finds
macros by master name and ports by name pattern, so it reads the netlist as
synthesis leaves it.

Running the stages
------------------

You run the stages with make from the repository's root. ``THREADS`` sets the
thread count of every OpenROAD session, and each stage reruns only when the
content of one of its inputs changes (scripts, netlist, constraints,
technology set-up or the previous stage's database).

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make place-bank``, ``make place-top``, ``make place``
     - the placement stages and the placement picture of the bank, the top
       or both
   * - ``make route-bank``, ``make route-top``, ``make route``
     - clock tree, routing, ECO (at the top also the closing and swap
       stages) and extraction up to ``final.odb`` and ``final.spef``
   * - ``make gds-bank``, ``make gds-top``, ``make gds``
     - ``final.gds`` and the routed layout picture
   * - ``make views``
     - the abstract and the timing views of each level, from its routed
       database (``make bank-views`` for the bank alone)
   * - ``make handoff``
     - the hand-off views of both levels in ``build/handoff``
   * - ``make signoff``
     - every level from its sources to GDS, both sign-off runs and the
       project's own checks
   * - ``make check-floorplan``
     - the floorplan and scan check of both placed levels
   * - ``make check-floorplan-fails``
     - the same check on a broken floorplan, which must fail

Each level writes to ``build/LEVEL``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``block.tcl``
     - the level's hardened blocks and hold margin for the Tcl stages, from
       ``flow/LEVEL/block.mk``
   * - ``2_floorplan.odb``
     - outline, macros, pins, taps, routing layers
   * - ``3_pdn.odb``
     - power grid
   * - ``3_scan.odb``
     - scan flops in place of the plain flops
   * - ``4_place_global.odb``
     - global placement, before the chains are stitched
   * - ``4_place.odb``, ``4_place.def``
     - stitched, repaired and legal placement
   * - ``4_place.png``
     - placement picture
   * - ``5_cts.odb``
     - clock tree, with setup and hold repaired
   * - ``6_grt.odb``
     - global route, with its repair
   * - ``6_droute.odb``, ``6_route.odb``
     - detailed route, then fill
   * - ``6_route.spef``
     - parasitics of the routed database, which the ECO stage reads
   * - ``6_eco.odb``, ``6_eco.def``, ``6_eco.v``, ``6_eco.spef``
     - at the top, the database after the ECO stage and its parasitics
   * - ``6_close.odb``, ``6_close.def``, ``6_close.v``, ``6_close.spef``
     - at the top, the database after the closing stage and its parasitics
   * - ``final.odb``, ``final.def``, ``final.v``
     - the final database (after the ECO stage in the bank, after the swap
       stage at the top), its DEF and its netlist
   * - ``final.spef``
     - parasitics of ``final.odb``
   * - ``final.gds``, ``final.png``
     - GDS and routed layout picture
   * - ``LEVEL.lef``, ``LEVEL_{slow,typical,fast}.lib``
     - abstract and timing views of the routed level
   * - ``reports/``
     - floorplan, scan, timing and chain reports, and each stage's
       ``*_timing.txt`` with its WNS for the stage margins (the floorplan
       stage's from cell delays alone, at SS)
   * - ``logs/``
     - one log for each stage

The timing of a placed level is read at the slow corner (SS, 0.63 V, 100 C)
with the functional constraints, which hold ``scan_en`` and ``test_mode`` low
and apply 5% derates. SRAM paths use the SRAMs' typical view with a 10%
derate, so every figure on them is an estimate.

Bank floorplan
--------------

The bank's outline follows from the netlist. The floorplan stage adds the
area of every standard cell, counting each flip-flop at the size of its scan
twin, the area of the five SRAMs and an estimate of the taps, and sizes a 3:2
core for 50% utilization. The die is then rounded so that mirrored copies keep
their M4 pins on the top's M4 tracks: the die height is 1.08 um plus a
multiple of 2.16 um, which is a whole number of 0.27 um rows and puts the
pins' 0.048 um track grid in the same phase after an MX flip. The core width
is rounded to a multiple of 0.432 um, eight sites. A core margin of 1.08 um
separates the rows from the pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, at scan size
     - 3,473 um2
   * - SRAMs: one 256x128 (16.72 x 84.0 um), four 256x34 (8.93 x 42.0 um)
     - 2,905 um2
   * - taps and end caps, about 2,600 of 0.029 um2
     - 76 um2
   * - core for 50% utilization
     - 12,908 um2, 139.1 x 92.8 um at 3:2
   * - die after rounding
     - 141.264 x 96.120 um
   * - core
     - 139.104 x 93.960 um

The core is never made lower than 92 um, which is two 42 um ways, their
keep-outs and a 4 um corridor between them.

The hold-queue RAM stands on the west edge of the core, centred, mirrored
(MY) so that its pins face east. The four directory ways stand in two columns
in the west half, two against the north edge and two against the south edge,
also mirrored so that their pins face the lookup logic. A 12 um channel
between the hold-queue RAM and the first column holds the free-slot bitmap and
the release engine and gives the RAM's 267 signal pins room to turn. An 8 um channel
separates the two columns, and the rows between the north and south ways leave
a corridor of 7.7 um. Pins that a neighbouring macro blocks on M4 leave on M5
and M6, because the SRAMs block only M1 to M4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - ``u_hold_queue/u_ram/u_ram``
     - MY
     - 1.080, 6.480
   * - ``u_directory/g_way[0]`` and ``[1]``
     - MY
     - 29.808 and 46.710, 51.840
   * - ``u_directory/g_way[2]`` and ``[3]``
     - MY
     - 29.808 and 46.710, 2.160

Every macro lies on the site grid and on the row grid with its M4 pins on
track, is fixed, and has a 2 um keep-out in which the tap stage removes the
rows. Taps and end caps (``TAPCELL_ASAP7_75t_L``) stand every 25 um. Signal
routing uses M2 to M6, and clocks M4 to M6.

All 765 pins lie on the east edge on M4, at two tracks apart or more. The
groups follow the order in which the hub meets them, from the spine
northwards, and each group keeps its bits in order. The clock pin is fixed at
the middle of the edge with 1 um kept free on either side.

.. list-table::
   :header-rows: 1

   * - Group, from south to north
     - Ports
     - Pins
   * - crossbar
     - ``in_*``, ``in_busy``
     - 232
   * - merge
     - ``out_*``, ``rel_credit``
     - 204
   * - control
     - ``rst_n``, ``test_mode``, ``scan_*``, ``age_interval``, ``slots_low``,
       ``init_done``, ``evt_*``
     - 40
   * - install
     - ``ins_*``
     - 144
   * - tracker
     - ``trk_*``, ``qry_*``, ``cancel_*``
     - 144

Placed in the top as MX or R180, a bank turns this order over, so in all four
banks the lookup path's pins face the spine and the tracker's pins face the
nearer end of the hub.

Top floorplan
-------------

The top's die is built around the four banks. From west to east it holds the
west region (38 um), a bank column, the hub (80 um), a bank column and the
east region. The east region takes the west region's width, so that the
banks, their clock pins and the clock root are symmetric about the die's
centre. From south to north it holds a bank row, the spine (20 um) and a bank
row.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 430.704 x 214.650 um (2.0:1)
   * - core margin
     - 1.08 um
   * - banks
     - 141.264 x 96.120 um, at x = 39.096 and 250.344 um
   * - hub
     - 180.360 to 250.344 um
   * - spine
     - 98.280 to 116.640 um (18.4 um)
   * - channel to the north and south edges
     - 1.9 and 2.2 um

The banks are placed from a table by instance name: ``u_bank0`` north-west
R0, ``u_bank1`` north-east MY, ``u_bank2`` south-west MX and ``u_bank3``
south-east R180, so that every bank's pin edge faces the hub. The spine comes
out 1.6 um below its 20 um because each bank is moved to the nearest row that
keeps its pins on track. The tracker's 64x256 stands at the north end of the
hub, centred under the link pins. The two owner tables stand in the west
region beside the bank column, one above and one below the spine, with their
pins facing the ingress logic to the west.

The spine carries the two die crossings, the ingress to the crossbar and the
merge to the egress registers. A soft placement blockage covers it beside both
bank columns, which keeps global placement out and leaves it to the repeaters
that repair inserts. The top routes signals on M2 to M7, and the banks block
M1 to M6, so nearly every east-west wire between the regions runs in the spine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span
   * - west
     - ``prs0_*`` above the centre, ``prs1_*`` below
     - 59 um each
   * - east
     - ``egr0_*`` above the centre, ``egr1_*`` below, ``ins_*`` above
       ``egr0_*``
     - 49 um, 49 um, 33 um
   * - north
     - ``link_tx_*`` west half of the hub, ``link_rx_*`` east half
     - 33 um each
   * - south
     - ``ahb_*`` west half of the hub, then ``clk`` at the centre, then
       ``hclk``, ``hresetn``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - hub width

West and east pins use M4, north and south pins M5.

Power grid
----------

The bank's grid has M1 and M2 rails on every row, M5 straps (0.12 um) and M6
straps (0.288 um), both in pairs every 5.4 um. The M6 straps are the bank's
supply pins. M5 straps cross every SRAM, and a macro grid joins them to the
SRAMs' M4 supply bars.

The top repeats the bank's rails and M5 and M6 straps for its own cells, and
adds M7 straps (0.544 um, pairs every 5.4 um) across the whole die, which a
macro grid joins to the banks' M6 straps. M8 carries 1.6 um straps of either
rail every 3 um across the core. M9 carries, under each column of bumps of a
rail, three 1.6 um straps of that rail 6 um apart, within the 16 um pad; each
rail's columns stand 50 um apart and the two rails' are staggered by 25 um.
The M9 straps are the top's supply pins. No signal routes above M7, and the
kit allows M8 and M9 straps up to 2 um wide with 1 um between them. The M6 to
M7 cuts are spaced 0.078 um and the M8 to M9 cuts 0.114 um, because the kit's
default via arrays break its spacing rules there.

The top's second pass had M7 pairs every 10.8 um and a single 1.6 um M8 and M9
strap for each rail every 50 um; sign-off read 6.0% drop on VDD and 6.1% on
VSS, worst at the banks. On that pass's placed database, with sign-off's
resistances and powers, ideal M8 and M9 left 3.4% and ideal M7, M8 and M9
1.3%; the present grid read 1.7% on VDD and 1.2% on VSS, and the same grid
with M7 pairs every 10.8 um 2.2% and 2.1%. The top's signal routes used 9.9%
of M7 in that pass.

An estimate of the bank's static drop on its placed database, fed at its M6
pins, with the tool's default activity at the typical corner (25.5 mW, the
SRAMs as their Liberty gives them), reads 2.5 mV on VDD, 0.36% of 0.7 V,
against the bank's share of 1.0%. The 13 mW that sign-off adds for the five
SRAMs would bring it to about 0.55%.

Scan
----

The scan stage replaces every ``DFFHQNx1``, ``x2`` and ``x3`` by the
``SDFHx1``, ``x2`` or ``x3`` of equal drive, keeping the instance name and the
D, CLK and QN nets, and ties every SE pin to ``scan_en``. The placed timing
therefore includes the scan flops. Clock gates stay as the RTL instantiates
them. An ``SDFH`` has only QN, so a chain inverts at every flop.

The chains are stitched after global placement, by location. The flops of each
clock are cut into bands of equal count, one for each chain, and each band
into lanes about 6 um wide that run to and fro, so that a chain starts and
ends at the edge of its scan pins. A chain never ends on a synchronizer's first
stage (``*stage1*``). ``reports/4_scan_chains.txt`` lists every chain's flops
in shift order.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Ports
     - Flops each
   * - bank
     - 4, in bands from south to north
     - ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1,025 or 1,026
   * - top
     - 3, in bands from west to east
     - ``clk``
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - 2,785
   * - top
     - 1
     - ``hclk``
     - ``scan_in[19]``, ``scan_out[19]``
     - 89

The top's ``scan_in[15:0]`` and ``scan_out[15:0]`` belong to the banks' chains,
four for each bank in instance order.

Placement
---------

Placement runs the timing-driven and routability-driven global placer at a
target density of 0.60, stitches the chains, buffers the ports, repairs slew,
capacitance and fanout, repairs setup at the slow corner with the set-up's
placement margin (80 ps), legalizes and checks the placement. A fanout limit
of 24 makes repair build trees for wide nets. While design repair runs, the
test controls are released from their case analysis, so that ``scan_en`` and
``test_mode`` get buffer trees too. A global route that is not kept then
measures congestion on the level's layers with the platform's 0.25 layer
adjustment.

A level may add its own settings in ``flow/LEVEL/place.tcl``, which the stage
sources before global placement, and a procedure ``after_global_placement``,
which it calls after it. The top uses the procedure to gather the install queue
and the install logic that its outputs reach (through the buffers that
timing-driven placement added) into a square at the die centre, at half
density, between the four banks' install pins. Left to the placer, the queue
sat beside the install port in the east region, and the path from its read
slot through the head's hash to the banks crossed the die twice. The crossing
from the install port register to the queue is a cycle of its own. A fence
did not serve: timing-driven placement stopped on a driver inside it
(``RSZ-2008``), and diverged (``GPL-0305``) once the scan flops were in it.
The install queue's credit register joins the box: left to the placer it
sat at the east edge beside the port's ready logic, and every bank's ready
crossed the die to it (-223.8 ps at the first global-route reading of run
``release-rebuild``).

Before global placement the top's settings fix the merge registers and
their two clock gates in every other row of a 64 um band across the hub,
on every other site, with its top edge 12 um below the die centre (under
the install queue's box), and release them after global placement. The
specification puts the merge register in the hub; left to the placer, the
400 registers sat beside the egress registers at the east edge, 170 um
from the release queues and the banks that feed them (-129.9 ps from a
release queue's read slot and -88.2 ps into the merge's clock gate in run
``release-rebuild``). Fixed first, they draw the selection logic and the
release queues round them, and the buses of four banks and four queues
spread over the hub's width; gathered into a 17 um square after global
placement instead, they congested the hub (run record "Rebuild with the
one-per-cycle release").

The crossbar queues are left to the placer, although the second pass failed
setup by 60.6 ps at sign-off from the stream 0 queue's read slots through the
head's hash and the bank select to the banks, with that queue's 1,188 entry
registers spread along the west channel towards the stream 0 ingress (pulled
there by their 1,140 write nets against 190 read nets). In trials on the third
pass's global placement, with the banks' latency as below, a global route of
three rounds after placement left a total overflow of 28,300 with only the install
queue gathered (placed WNS +35.0 ps), 65,100 with both crossbar queues
gathered beside it in the hub, mostly on M2, M4 and M6, and 147,000 with the
stream 0 queue gathered at the hub end of the west channel (placed WNS
-3.3 ps).

While clocks are ideal, the top's settings also time each bank's clock pin
early by the bank's internal clock latency, the ``max_clock_tree_path`` of its
slow view (259.2 ps at present), which the clock tree stage later gives the
pin: the pin's late latency (the launch of a setup path) is minus the whole
latency, and its early latency (the capture) the difference of the view's
``min_clock_tree_path`` (192.5 ps) and that latency. With ideal clocks
OpenSTA captures at a block's clock pin less the ``min_clock_tree_path``, so
a path into a bank is captured the whole latency before the edge, as the tree
then makes it. It launches from the pin without the clock-tree path, while
with propagated clocks it adds that path, so a path out of a bank is launched
the whole latency, about 260 ps, earlier at placement than after the tree,
and placement reads such paths optimistically. A late latency of 0, which
launches them as the tree does, was tried on the netlist of the RTL with the
update-slot mend (commit ``192cfe8``): it placed at -234.9 ps and ended the tree stage at -209.5 ps with a TNS of
-17,949 ps, against -151.1 and -577 ps with the settings above, failing on
port outputs and link inputs as well as on bank crossings (run record "Clock
feed for the edge channels"), so the settings stay.
``flow/scripts/block_latency.tcl`` reads both latencies from the view, for
this and for the clock tree stage.

Because placement gives the paths out of a bank no weight, global placement
can leave the logic between two banks far from both. On the netlist with the
update-slot mend it left the crossbar's selection of the banks' busy and
slots-low flags at the die's east edge, 180 um from bank 1's ``in_busy`` and
from every bank's ``in_valid``, and the path read -172.5 ps after the tree.
After global placement the top's settings therefore find every path from a
bank's output pin to a bank's input pin and move each of its cells that
stands outside the hub (the columns between the west and east banks) to the
hub's nearest edge, before legalization and repair. On the present netlist
it moved 2 of the 25 cells on 16 such paths, by 133.8 um on average.

.. list-table::
   :header-rows: 1

   * - Result
     - Bank
     - Top
   * - utilization (cells, taps and macros over the core)
     - 49.8%
     - 68.7%
   * - placed cells, taps aside
     - 24,588
     - 36,906
   * - SLVT cells
     - 16.8%
     - 18.9%
   * - WNS at SS
     - +89.5 ps
     - +81.2 ps
   * - TNS at SS
     - 0
     - 0
   * - global route overflow
     - 0
     - 0
   * - run time on 8 threads
     - 3.5 minutes
     - 7.5 minutes

The top's figures time the banks by their timing views from the placed bank,
with ideal clocks, so they are estimates until the bank's views come from its
routed database.

Clock tree
----------

``flow/scripts/cts.tcl`` builds the tree of each level from its placed
database, with both corners loaded (SS, 0.63 V, 100 C and FF, 0.77 V, 25 C).
Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), whose
resistance is about a third of the platform's clock estimate. The tree uses
the set-up's LVT clock buffers, ``BUFx12_ASAP7_75t_L`` in the tree and
``BUFx16f_ASAP7_75t_L`` at its root, with sink clustering and no
non-default rule.

The SRAMs' clock pins are taken off the clock net before the tree is built,
because the tree builder would otherwise put them on a macro tree of their
own. After the tree, each SRAM gets a ``BUFx12`` leaf buffer of its own, fed
from the net above the nearest leaf of the register tree of its clock net. The
builder gives the plain registers of a net that also feeds clock gates a tree
of their own (``clk_regs`` for ``clk``), whose leaves arrive with the
registers, so the SRAM's clock arrives with them. An SRAM clock pin is 25 fF,
and at the first pass, hung directly on a register leaf, it slowed the edge at
the registers of that leaf to 80 to 88 ps at TT, over the 60 ps limit.

At the top, the banks' clock pins are taken off the clock net as well. Left
on the tree as macro sinks, they made the builder balance the register tree
against them with a chain of delay buffers, which overshot by about 190 ps
and left the registers behind clock gates 330 ps earlier than the others
(run record "Top clock tree and routing, first pass").

The builder starts its H-tree at the centre of the sinks, which the symmetric
floorplan puts near the die centre, and the stage prints where each clock's
tree starts. Buffers that the builder leaves over a bank are legalized with a
larger displacement limit (150 by 100 um), because no row lies near them.
A leaf buffer that then stands more than 15 um from the centre of its
registers is moved there and legalized again: on the bank's second pass
(run record "Bank second full pass") a leaf of the bank's CAM stood 45 um from
its eight registers, whose clock edge took 63 ps at
TT. Legalized that far, a branch can also end far from the point the builder chose: at
the top the whole east column hung from the hub through one long wire and
arrived 110 ps after the mean. ``flow/scripts/clock_balance.tcl`` therefore
looks, for each clock, for the largest subtrees whose registers all arrive
more than 40 ps after the clock's mean (at SS, through the clock gates), and
feeds the top buffer of each from the tree net whose arrival, with the wire,
lands nearest its input arrival less the excess. The new driver may lie no
further from the buffer than its old one plus 20 um, and the pass is repeated
up to three times.

The scan chains are then stitched again (``flow/scripts/scan_restitch.tcl``).
Each chain keeps its flops and the port buffers that placement inserted,
traced from its ``scan_in`` port, but visits them
leaf by leaf of the clock tree, nearest leaf first, and nearest flop first
within a leaf. A leaf whose registers arrive more than 20 ps after the last
one costs 2 um a ps more, so that shift steps to a later leaf are few. The
top's first pass, which stitched its chains by location alone, hung
neighbours in shift on leaves up to 80 ps apart, and 4,521 of its 14,804
hold buffers drove scan inputs. Neighbours
that share a leaf need no hold buffer, and at the top the endpoints within
10 ps of a hold miss fell from 6,869 to 2,975. The last flop is never a
synchronizer's first stage, as at placement.

At the top, ``flow/scripts/cts_blocks.tcl`` then hangs the banks. A bank's
registers are clocked with the top's when its clock pin arrives earlier than
the top registers' mean arrival (at SS) by the bank's internal latency, which
the ``max_clock_tree_path`` arc of its Liberty view gives. Even the clock
port's own net reached the north banks' pins 50 to 90 ps after that target, so
each bank is fed from the port through one ``BUFx12`` beside the port and one
beside the pin. The top's own tree is then delayed at its root, by a chain of
``BUFx12`` beside the port, by what the latest bank needs, and a bank that
still arrives more than 20 ps early gets ``BUFx12`` in series at its pin, in
up to three timed rounds. On a trial of the top's tree this put all four
banks within 8 ps of their target. The stage prints each bank's arrival
against its target. The views must therefore come from the bank's routed database, with its own
tree (see Timing views below).

The top's tree is not yet a designed trunk. Three trunks built from the
floorplan were tried outside the flow (run records "Designed clock trunk at
the top, first trial" to "third trial"). The third leads every branch
through seven ``BUFx16f`` stages from a root at the die centre to taps of
about 300 registers, balances branches at SS with wire, and puts the
registers at input ports, where no port net also reaches an output
register, on taps of their own aimed 8 ps ahead of the mean at FF, where
their hold is checked. It reached detailed routing at -14.6 ps against
-19.1 ps for the builder's tree. Commit ``5fca8ad`` took it into the flow,
with the ECO's port-leaf delay sparing the led taps and the scan, test and
reset ports named in the top's own settings, and the top was rebuilt from
its tree (run record "Designed clock trunk at the top, in the flow"). Its
ECO read -14.3 ps against the builder tree's -31.9 ps, but sign-off failed
on two pins' slew, on a 146 um wire whose driver the slew stage could only
make stronger, and on one hold endpoint that the slew stage's routes moved
to -0.55 ps, and flat timing read -5.4 and -8.1 ps on bank crossings. The
next commit took the trunk out of the flow again. The slew stage has since
gained repeaters for long wires (see Closing, swap and port hold stages);
before the trunk returns, that stage needs a hold reading after its routes,
and the closing stage more margin on the bank crossings.

The builder's branch points avoid the banks, so they stand in the hub, and a
branch for the narrow channels at the die's west and east edges can run up
and down the hub and then cross a bank on one long wire: on the netlist of
the present RTL the ingress port registers at the west edge hung from a
chain of six branch buffers at x 183 um and a 176 um wire, and arrived 95 ps
after the mean. The balancing step cannot move such a branch, because every
net within its reach is as late. The top's own tree settings
(``flow/fss_top/cts.tcl``) therefore first feed them through chains of their
own (``flow/scripts/clock_feed.tcl``): each ungated tree buffer whose
registers all arrive more than 40 ps after the mean and whose driver lies
more than 80 um away joins a group with such buffers within 80 um of it, and
a chain of ``BUFx16f`` buffers, one every 60 um, runs from the trunk of the
register tree to the group's centre. The chain's first buffer then takes the
ungated tree net near the trunk that brings the group nearest the mean,
measured again after each move, in up to three passes (run record "Clock
feed for the edge channels").

The port budgets count from the clock's mean register arrival, and sign-off
holds every register on a port path within 50 ps of that mean at each corner.
The top's own tree settings then look at the registers at the ports: those that the inputs reach and those from which
the outputs' fan-in starts, 1,284 at the top, as sign-off counts them
(``flow/scripts/port_clock.tcl``). Each leaf whose earliest port register
lies more than 15 ps before the mean gets one ``BUFx12`` in series at its leaf
buffer's input, in up to three timed passes, unless its latest port register
would then pass the mean by more than 15 ps. The tree after the late branches
were moved up reached the merge unit's 400 egress registers at the east edge
through a branch two buffers shorter than the rest, 28 ps before the mean
here and 53 ps before it (82 ps at worst) after routing, in the run
``top-closure``. The step put 45 buffers on 43 leaves and left the worst
port register 27.9 ps from the mean. The target lies inside the limit
because routing made the egress branch earlier still against the rest.

After the tree the stage sets ``::clock_tree_built`` and reads the
constraints again, so that the clocks are propagated and the port budgets
count from the registers. Setup is then repaired with the set-up's clock tree
margin (50 ps), with ``scan_en`` and ``test_mode`` held low as sign-off holds
them, because ``scan_en`` has no 1 GHz budget to meet. Hold is repaired at both
corners with the test controls free, so that the shift paths get hold buffers
too, with a margin of 15 ps in the bank and 10 ps at the top
(``PNR_HOLD_MARGIN_LEVEL`` in ``flow/LEVEL/block.mk``). The bank keeps
the larger margin because hold inside a block reads a few ps worse in flat
timing than alone. Hold buffers may take up to 40% of the cells, because the
top's skew between gated and free branches needs more than the default, and
the stage goes on with what hold repair leaves when they run out, because
the later stages repair hold again. A detailed placement legalizes the new cells, and
the supplies of every added cell are connected before the database is
written.

Routing
-------

``flow/scripts/grt.tcl`` routes globally on M2 to M6 in the bank and M2 to M7
at the top, clocks from M4, with the platform's 0.25 layer adjustment. The
stage stops with an error on any overflow, because detailed routing would
not converge from there. It then repairs slew and capacitance (with a 10%
margin on both), setup (45 ps margin; at the top on the worst tenth of the
failing endpoints, set in ``flow/fss_top/grt.tcl``, because the whole set had
not finished one iteration in 20 minutes) and hold on global-route parasitics,
legalizes with the same 150 by 100 um as the tree's, routes every net again
and writes ``6_grt.odb``. The repair runs with no incremental route open,
because long-wire repair at the top drops buffers over the banks, and the
legalizer that an incremental route runs keeps to its default displacement,
too small to leave a bank (``DPL-0036`` at the first pass). Its reports come
in two sets: ``6_grt_initial_*`` before the repair and ``6_grt_*`` after it.
The ECO and the closing stage set the same layers and adjustment before their
incremental global routes, from one procedure in ``flow/scripts/route_setup.tcl``,
so that these routes never depend on what the database was last written with.
Every global route of the global-route and ECO stages assigns layers by
resistance (``-resistance_aware``; flow guide, section "Wire RC before
routing"). At the top, ``flow/fss_top/grt.tcl`` keeps the first route
where it meets setup or misses it by no more than the stage's setup margin
(45 ps) and repairs only slew and capacitance, on the placement
estimate, before legalizing and routing again; setup and hold are left to the
ECO stage. Only where the first route misses setup by more does it route
plainly once more before the full repair, because the resizer's incremental
routes after a resistance-aware route had stopped with ``GRT-0183``. The full repair on
the plain route took the release build's stage from +1.8 to -43.2 ps (run
record "Global-route repair at the top"). Carried to sign-off, the present stage read
+5.7 ps and the detailed route -19.1 ps, against +19.5 ps at sign-off (run
record "Top on the slew-only global-route repair").

The stage reads the constraints before any parasitics are estimated, so the
register that the port budgets count from, the one nearest the clock's mean,
is chosen on the cells' delays alone: on the release's tree it lies 6.8 ps
before the mean at SS and 10.8 ps before it at FF on the placement estimate.
The later stages read the constraints after their parasitics, as sign-off
does. Reading them again after the first route changed the release tree's
stage only a little (+5.9 against +5.7 ps, hold -15.7 against -10.7 ps; run
record "Designed clock trunk at the top, third trial") and was not adopted.

``flow/scripts/route.tcl`` runs the detailed router on the global route's
guides and fails on any violation that it leaves. The kit's technology LEF
has no antenna rules, so ``check_antennas`` finds nothing, and antenna repair
with a second detailed route runs only when it does. Every row is then filled
with the set-up's filler and decap cells (``fill_cells``), which list all
three flavours because a row keeps the implant of the cells around it, and
the fillers' supplies are connected. The ECO and the later stages fill from
the same list. ``6_droute.odb`` keeps the database from before the fill.

``flow/scripts/extract.tcl`` extracts the routed database with the
platform's RC rules and writes its SPEF. It never writes the database back,
because extraction drops the router's patches. The kit has one set of rules,
so the same SPEF annotates the slow and the fast corner, each read with
``read_spef -corner``. At the top, whose power grid has straps on M8 and
M9, those layers get the rules' resistance (8.4e-3 and 8.9e-3 ohm a square)
with ``set_layer_rc`` in ``flow/fss_top/extract.tcl``, because the platform
gives them none.

Timing repair names a clone after the flat name of its original
(``clone_1_u_crossbar/g_stream[0].u_queue/...``) and puts it in the top
module, and ``read_spef`` walks such a name through the module instances,
finds none and drops the net (``STA-1650``). Every stage that reads a SPEF
therefore escapes those dividers first (``flow/scripts/flat_names.tcl``; six
instances and six nets at the top of the clean rebuild, none in the bank),
and reads the SPEF ahead of the SDC, because the port budgets' reference
register is chosen from the clock arrivals seen when the SDC is read. On the
clean rebuild's top this took the flow's reading of the worst port path
(``link_rx_data[69]`` at FF) from -3.65 ps to +1.60 ps, the same as
sign-off's, and its extraction stage's setup WNS from +5.8 ps to +7.5 ps,
also sign-off's. ``write_verilog`` writes both forms of a name alike, so the
netlist does not change.

ECO and final database
----------------------

``flow/scripts/eco.tcl`` reads the routed database with its extracted
parasitics and writes ``final.odb``, ``final.def`` and ``final.v``. When setup,
hold, slew and capacitance all pass, it takes the routed database as it is.
Otherwise it removes the fill, starts an incremental global route, repairs
slew and capacitance with a 10% margin (routed slews came out a few percent
above the global route's estimate), then setup with the set-up's final margin
(25 ps) and hold, and legalizes with every unchanged cell locked, so that only new and
resized cells move. It destroys the wires of each net whose pins changed or
moved, ends the incremental route, runs the detailed router and fills again.
The final database is then extracted once more (``final.spef``), and its
reports are named ``6_final_*``. A level may replace the repair step with its
own ``eco_repair`` procedure in ``flow/LEVEL/eco.tcl``. Before the repair, every
clock leaf buffer that stands more than 15 um from the centre of its registers
is moved there with the tree's dummy loads on its net (``clkload*``), which the
clock-tree stage's own move skips: in the bank a CAM leaf with a dummy load
stood 45 um from its registers, whose clock edge took 67 ps at TT, and the
ECO moved 37 such leaves. A register that the tree builder left on a net
between tree levels, beside the buffers that it drives, is moved to the
nearest of those buffers, and both nets are routed again: the bank's output
register ``u_out/out_data[59]`` hung on the mid-level net of the output
register's gated branch, whose ten buffers spread over 29 x 34 um, and its
clock edge took 67.1 ps at TT at sign-off (34.9 ps for the worst pin once
moved). Besides the nets whose
pins changed or moved, the wires of every net of a cell within 1 um of a new
or moved cell are destroyed and routed again, because the detailed router
otherwise stopped with ``DRT-1231`` on a neighbour's pin that a new hold buffer
left without access. In the bank that made about 4,750 nets to route again,
and the ECO's detailed route took 11 minutes on 8 threads. At the top, where
16,037 nets were to be routed again that way, the router still stopped with
``DRT-1231`` on a scan pin after 30 minutes, so ``flow/fss_top/eco.tcl``
destroys every wire after the repair and the whole level is routed again from
the global route's guides. The bank's third pass stopped the same way on a
scan enable pin of the CAM, 5,260 nets routed again, and
``flow/fss_bank/eco.tcl`` now does the same; its ECO then took 14 minutes. Should
the router still stop on a pin without access, the ECO runs again in a new
session with that pin's neighbours, as the closing stage does (below). The top's ``eco_repair`` also repairs hold with the
banks' arcs 10% early instead of the constraints' 5%: flat timing of the
second pass, with the banks' netlists and parasitics, read hold on paths from
bank output registers into the top 10.3 ps worse than the banks' views did
(-1.3 against +9.0 ps), and the views' clock-to-output at FF is about 216 ps.
Before that repair, the top's ``eco_repair`` gives each leaf whose port
registers the route reads more than 20 ps before the clock's mean one more
``BUFx12`` at its leaf buffer, as the tree stage does, and it repairs slew
with the test controls free, so that ``scan_en``'s nets to clock gates that
timing repair cloned get buffers. From the tree to the global route the
install and egress registers fell from 11 and 13 ps before the mean to 35
and 30 ps, and in the run ``top-closure`` the egress registers lost about
13 ps more from the detailed route to the final database. Up to that run the
ECO moved single registers at ports to other leaves instead. The moves never
saw a register at an output, because they left out the outputs' fan-in start
points by direction, and a register's clock pin is an input. They are no
longer made, because a net whose connections change loses its routed
parasitics: decided after the new buffers, they read the registers of a
delayed leaf 70 ps before the mean, where the route had put them 44 ps before
it without the buffer. On the second pass, 149 pins missed the slew limit,
most of them such test enables, because only placement had repaired
``scan_en``'s nets, and the slew repair left none of them over the limit.

Closing, swap and port hold stages (top)
----------------------------------------

At the top the ECO writes ``6_eco.odb``, which is extracted (``6_eco.spef``)
and mended by three more stages, so that its last misses cost few changes.

``flow/scripts/close.tcl`` (the closing stage) reads ``6_eco.odb`` with its
parasitics. It swaps every cell on the worst path of each endpoint below
+10 ps at SS one threshold-voltage flavour faster (R to L, L to SL), up to
three rounds; the kit's flavours of one function share their layout, which the
script checks pin by pin, so a swap moves no wire. An endpoint at a bank's
input has its target raised by 7 ps plus 0.17 ps for each ps of slew above
16 ps at the pin (settings ``close_block_setup_margin``,
``close_block_slew_factor`` and ``close_block_view_slew`` in
``flow/fss_top/close.tcl``), for what the bank's view leaves out (see Timing
views and hand-off). It then puts a delay buffer
(``BUFx2_ASAP7_75t_R``) before each endpoint between registers whose hold
slack at FF is below +5 ps, or below +15 ps on paths launched in a bank
(see Timing views and hand-off), where setup has at least 30 ps, up to three
rounds. Ahead of those buffers, at the top (``close_split_hold_branches`` in
``flow/fss_top/close.tcl``), each load that misses +10 ps behind a delay buffer
of the tree stage's hold repair (``holdN``) is moved onto the nearest such
buffer's input net, and moved back unless its setup slack grows and its hold
slack at FF stays at +15 ps or more: that repair buffers a net for the register
that needs the delay and can leave a long path's first gate behind the same
buffers. On run ``port-faults`` it moved the tracker's load-decision NOR on
``link_tx_ready`` ahead of two buffers meant for ``tx_ready_previous``, from
+6.8 to +78.0 ps in the stage's reading, hold 18.5 ps (run record "Four faults
at the ports, and the top laid out again"). Before the hold buffers, at the top (``close_size_slew``, 60 ps), each
endpoint that the swaps leave below its setup target, bank input margin
included, has each driver on its worst path whose output slew at SS exceeds
60 ps tried on every stronger master of the same function and flavour; the
best is kept where the slack at the driver's pin grows by 1 ps or more
(``close_size_gain``). Swaps cannot mend a path whose cells are all SLVT,
such as one from the crossbar's ``read_slot`` into bank 1's
``in_desc[118]``, whose ``BUFx2`` drove 39.4 fF at 227 ps of slew (run
record "Four faults at the ports, and the top laid out again"). Hold on
paths to output ports is left to the port budgets, and so is hold on paths
from input ports below a level's port hold target
(``close_port_hold_target``, 8 ps at the top): paths
from an input port to a register below that target at FF get delay buffers
too, under the same setup condition. The target stays below the other
paths' because a session with both corners loaded read port paths up to
11 ps worse than sign-off's sessions of one corner each (the fourth pass:
``link_rx_data[14]`` into ``rx_port_data[14]`` at -10.9 ps, while
sign-off's worst five hold paths were all between registers); at the top it
covers a shift path from ``scan_in[18]``, which flat timing, whose port
budgets count from a reference register 7 ps earlier, read at -2.4 ps where
sign-off read +4.8 ps. Each net whose loads miss the slew limit on the
extraction, or come within 10% of it (288 ps against the kit's 320 ps), more
than 60 um from its driver, gets a ``BUFx16f`` repeater
halfway, moved onto the nearest macro edge inside the core: all 16 such nets of
the fourth pass cross a bank over 150 to 185 um, and their repeaters land in
the spine between the bank rows. Design repair is not run there: on the
extraction alone it fell back to wire load models and put a ``BUFx2`` at the
far end of a 146 um net, and on estimated wires it put a long-wire buffer at a
bank's edge whose net across the bank then missed by 121 ps. The 10% margin
came from a rebuild from a clean checkout, where a 166 um crossing that the
stage had read under the limit was routed again and sign-off read 337 ps on
it in shift mode (317 ps in func mode). While the nets are chosen the whole
design carries the tighter limit, which also binds the banks' and SRAMs' pins
that their views leave without one; those pins are left out. Last, each clock
cell whose nearest strap of either supply reaching its row lies more than a
set distance away (4 um at the top, ``flow/fss_top/close.tcl``) is placed on
the site grid over that strap and held there while the logic cells of its row
within 5 um make room: a row that ends at a macro's halo gets its rails' vias
from one side only, and the fourth pass's worst VSS drop lay at a ``BUFx12``
4.5 um from the strap at such a row end beside the records SRAM. Left to the
legalizer, that buffer went back to its own gap.
New and moved cells are legalized with the rest locked, and their nets and
their neighbours' are routed again (``flow/scripts/eco_route.tcl``, shared
with the ECO). The detailed router runs once a session. When it stops on a
pin without access (``DRT-1231``), the stage writes the pin's instance to
``reports/6_close_access.txt`` (``6_eco_access.txt`` in the ECO) and fails,
and its make rule runs the stage again in a new session, at most four
sessions in all, keeping each stopped session's log as
``logs/6_close.sessionN.log``. That session repeats the same changes and
routes the nets of every cell within 2 um of each listed instance as well. An
earlier retry in the same session kept the stopped route's violation markers:
a route that stopped after it had reported violations left them to the retry,
which counted them again and failed (1,380 in the rebuild from a clean
checkout). The stage writes ``6_close.odb``.

The detailed router does not keep the other wires: in a trial on the fourth
pass's database, 910 nets were destroyed and 34,234 of 53,838 nets came out
with other wires, as after a full route. One of them was the net of the
register-tree buffer that feeds the records SRAM's clock buffer, which
crosses the SRAM: its wire fell from 31.0 to 15.6 fF and the SRAM's clock from
498.8 to 421.9 ps at SS, so that the write-data paths, which the fourth pass
had timed against the late clock, missed by up to 37.0 ps again. Hence the
swap stage: ``flow/scripts/swap.tcl`` reads ``6_close.odb`` with its own
extraction (``6_close.spef``) and, by flavour swaps alone, swaps setup paths
below +5 ps faster, then swaps up to two cells of each hold path between
registers below +2 ps one flavour slower, those with the most setup slack and
at least 30 ps, setup once more, and the driver of any pin still over its slew
limit one flavour faster. It fails if any cell changed its layout
or place, and writes ``final.odb``, whose extraction is then that of
``6_close.odb`` with the new flavours. A swap reads the timing afresh, so each
round reads all of its paths before it changes a cell.

The slew stage (``flow/scripts/slew_fix.tcl``) then reads ``final.odb`` with
the closing stage's extraction. Each net with a standard cell's pin over the
kit's limit less 16 ps (304 ps against 320 ps) gets the strongest master of
its driver's function and flavour, or, where the kit has none, a ``BUFx12``
beside the driver for all its loads. Each net into a bank's input whose slew
at the pin exceeds 150 ps, on a path within 100 ps of its setup limit in the
banks' views, gets a ``BUFx12`` repeater halfway between its driver and the
pin. The changed cells are legalized with the rest locked, and their nets and
their neighbours' are routed again, as in the closing stage. The database is
then extracted, and a second round on that extraction mends the pins that are
still over the limit itself: a net whose farthest load lies more than 60 um
from its driver gets a ``BUFx16f`` repeater halfway, any other the stronger
driver. Both rules come from run ``driver-sizing`` (run record "Four faults
at the ports, and the top laid out again"). With the limit alone, sign-off
read 329.4 ps at ``u_tracker/_09982_/B2``, which the stage had read at
311.4 ps before its routes moved the net's neighbours; with the 16 ps margin
a 146 um net along the die's lower edge (``u_table/wire30749/A``) came out at
321.7 ps after the same routes, which the second round takes. Flat timing
read -5.1 ps from ``scan_in[4]`` into bank 1's ``r5_desc[169]/SI``, where the
views read +58.6 ps: a ``BUFx16f`` 174 um away gave a 269 ps edge at the
bank's pin, so that the bank's input buffer took 85 ps, beyond what the
closing stage's bank input margin (7 ps plus 0.17 ps for each ps of slew
above 16 ps, 50 ps there) allows. With the repeaters on that input and
13 others flat timing read +2.0 ps.

Paths from and to ports are mended last, by the port hold stage
(``flow/scripts/port_hold.tcl``), because the port budgets count from the
register whose clock arrives nearest the mean arrival at the corners loaded:
with both corners in one session, as in the closing and swap stages, that is
another register than in sign-off's sessions of one corner each. The rebuild
from a clean checkout showed it: its swap stage read every port path at +2 ps
or more, and sign-off read -0.9 ps of hold at FF from ``link_rx_data[69]``
into ``u_tracker/rx_port_data[69]``. The stage runs in sessions of one corner:
with the fast corner it lists each port path below +2 ps of hold and the SL and
L cells on it; with the slow corner it swaps up to two of them a path one
flavour slower, those with the most setup slack through them and at least
15 ps, and takes a swap back where that slack then falls below 10 ps; make
repeats the two up to three rounds, until a round swaps nothing. A last
session with the fast corner reports the port paths that still miss and fails
if one misses by more than 10 ps. Its own reading is about 5 ps worse than
sign-off's (-6.1 ps against -0.9 ps on that path), because the flow's
parasitics of the clock nets differ from sign-off's and move the mean
arrival, so it swaps more cells than sign-off asks for, and leaves to
sign-off the paths that it reads within that difference below 0 ps. It
rewrites ``final.odb``. Its last session was seen to fail on a bad input:
on the rebuild's final database with the link inputs' minimum delay lowered
from 0 to -20 ps in a copy of the constraints, 86 port paths missed by more
than 10 ps and the session stopped; with the committed constraints it
passed, with 9 port paths between 0 and -3.7 ps in its reading.

GDS
---

``flow/scripts/stream.py`` streams ``final.def`` with KLayout, using the layer
map of the platform's technology file and naming every LEF by its absolute
path, because the technology names its LEFs relative to the DEF's folder and
a DEF read from elsewhere would lose its vias. The cells stay instances and
take their layout from the kit's GDS files. At the top, the bank's
``final.gds`` is merged in: its library cells are emptied in a copy first, so
that no shape is added twice, and its own vias are renamed. The SRAMs have no
layout in the kit and stay empty cells, which sign-off treats as black boxes.
The script fails on any other empty cell and on orphans.

Timing views and hand-off
-------------------------

``flow/scripts/views.tcl`` writes the abstract (``write_abstract_lef``) and
one Liberty view for each corner (``write_timing_model``) of a routed level,
from ``final.odb`` and ``final.spef`` with the clocks propagated. Each corner
is written in a session of its own, because with several corners loaded every
view would carry the slow corner's clock-to-output. The constraints leave the
clock port's driving cell out while views are written, because
``write_timing_model`` adds it to every arc. The top reads the bank's views,
so any change to the routed bank takes the top back to its floorplan.

``write_timing_model`` gives each output one clock-to-output table, taken
from the late analysis and without the derates, whichever derates the session
holds. The top derates it 5% early for hold, but the bank's own early
analysis is shorter still: for ``out_data[66]`` at FF the view gives 205.0 ps
and the bank alone 197.7 ps before derating, so the top read that path's hold
9 ps better through the views than flat. The top's ECO and closing stage
therefore give paths from the banks extra hold margin, and flat timing checks
the rest.

Each input of a view has one setup and one hold figure, however fast or slow
the edge that the top brings to it, and the figures are again without the
derates. For bank 3's ``in_desc[178]`` the slow view gives a setup of
-172.3 ps: 24.5 ps from the pin to the lookup's descriptor register (the
``BUFx2`` input buffer at the 16 ps edge that the bank's ``BUFx4`` driving
cell gives) plus the register's 23.5 ps setup, less 220.3 ps of clock inside
the bank from an ideal edge at its clock pin. ``write_timing_model`` wrote
the same figure with the derates set to 1 and with ``set_input_transition
139`` on the pin. At the top the pin sees a 139 ps edge at SS (median over the
banks' 1,684 inputs: 81 ps), and flat timing reads the path 24.2 ps worse
than the view does (run record "Bank inputs against their views"): 16.0 ps
more from the pin to the register (the input buffer at 40.1 ps, derated
late), 7.4 ps less clock inside the bank (the early derate's 5% of 224.1 ps,
less what the slower edge at the clock pin adds) and 0.8 ps more setup. The
top's closing stage therefore gives each endpoint at a bank's input 7 ps plus
0.17 ps for each ps of slew above 16 ps of setup margin; the slope lies above
the three endpoints that flat timing read worse than sign-off on run
``port-clock`` (24.2, 25.9 and 35.3 ps at 139, 155 and 188 ps of slew), and
flat timing checks the rest. The top's own views are written the same way,
so the chip must allow for this at the top's inputs (integration notes).

``make handoff`` copies the views of both levels to ``build/handoff/LEVEL``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, SRAMs as empty cells
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_{slow,typical,fast}.lib``
     - timing views
   * - ``LEVEL.v``
     - netlist without fill and taps
   * - ``LEVEL.spef``
     - extracted parasitics
   * - ``LEVEL.def``
     - routed DEF
   * - ``func.sdc``, ``shift.sdc``
     - constraints by mode

Sign-off
--------

``make signoff`` builds both levels from their sources to GDS, the bank first
and its views before the top, runs ``signoff run`` on
``signoff/fss_bank.toml`` and ``signoff/fss_top.toml`` with their reports in
``build/signoff/fss_bank`` and ``build/signoff/fss_top``, and then runs the
project's own checks (``make own-checks``). Every level is judged even when
one fails, and the target fails at the end if any did. From a clean
checkout at commit ``a498f77`` it gave ``SIGNOFF PASS`` at both levels, and
ended in a failure only for the own checks that stay open (run record
"Rebuild from a clean checkout"). For release 1.0 it ran in the clone of run
``port-clock`` brought to commit ``91921e2``, rebuilt nothing, and gave the
same result (run record "Bank inputs against their views"). For release 1.1
the top was rebuilt from its global route by ``make`` in the build folder of
an empty-folder build of commit ``566a897``, and ``signoff run`` judged both
levels (run record "Top on the slew-only global-route repair"). At commit
``9e1624a``, on the same flow, ``make -j2 signoff THREADS=8`` ran from an
empty build folder, wrote both levels byte for byte as that build, and gave
``SIGNOFF PASS`` at both with the lock compared (run record "Repeatability
of the top's stages", section "Release 1.1 from an empty build folder").

The top's supplies are fed at the flip-chip bumps, given to sign-off as
``[power]`` sources: each 16 um pad sits over the three M9 straps of its rail
and feeds five points along each, 3.5 um apart. ``scripts/bump_sources.py``
writes these points into ``signoff/fss_top.toml`` from the die size.

Results
-------

Setup is read at SS and hold at FF in functional mode, from each stage's own
report, with both corners loaded. The bank's figures and the top's up to its
clock tree come from run ``port-clock`` (commit ``0aed41c``, run record
"Port-register clocks at the top"), and the top's global route and the
stages after it from run ``slew-repair`` (commit ``863979d``, run record
"Top on the slew-only global-route repair").

.. list-table::
   :header-rows: 1

   * - Result
     - Bank
     - Top
   * - placed WNS
     - +82.1 ps
     - +53.7 ps
   * - WNS, TNS, hold after the clock tree
     - +32.6 ps, 0, +12.9 ps
     - +30.5 ps, 0, +8.2 ps
   * - WNS, hold at global route, before repair
     - not recorded
     - +1.8 ps, -7.8 ps
   * - WNS, hold at global route, after repair
     - +48.2 ps, +2.5 ps
     - +5.7 ps, -10.7 ps
   * - global route overflow
     - 0
     - 0
   * - WNS, hold after detailed route, extracted
     - +67.9 ps, +1.3 ps
     - -19.1 ps, -19.9 ps
   * - router violations
     - 0
     - 0
   * - WNS, TNS, hold after the ECO, extracted
     - (final)
     - -31.9 ps, -192.4 ps, +0.6 ps
   * - WNS, TNS, hold after the closing stage, extracted
     - (no closing stage)
     - +18.7 ps, 0, -2.3 ps
   * - final WNS, TNS, hold, extracted
     - +65.2 ps, 0, +8.4 ps (sign-off: +65.2 ps, +8.4 ps)
     - +19.5 ps, 0, +2.1 ps (sign-off: +19.5 ps, +2.1 ps)
   * - hold buffers in the final layout
     - 1,899
     - 7,148
   * - cell area without fill, taps included
     - 3,915 um2 (sign-off)
     - 9,032 um2 (sign-off)
   * - run time on 8 threads
     - about 47 minutes from synthesis to views
     - about 3.5 hours from synthesis to views, 18 minutes of them in the
       global-route stage, 37 in the detailed route, 48 in the ECO, 31 in
       the closing stage and 23 in the slew stage

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` reads a placed database and holds it to the
targets below. It prints each rule with PASS or FAIL and ends with
``FLOORPLAN CHECK PASS`` or ``FLOORPLAN CHECK FAIL``. A rule that cannot be
read fails.

.. list-table::
   :header-rows: 1

   * - Rule
     - Bank
     - Top
   * - signal routing layers end on
     - M6
     - M7
   * - utilization
     - 45% to 55%
     - reported
   * - macros present
     - one 256x128, four 256x34
     - two 128x64, one 64x256, four banks
   * - orientation
     - MY
     - banks R0, MY, MX, R180 in instance order
   * - macros fixed, inside the core, on the manufacturing and placement
       grids, without overlap
     - yes
     - yes
   * - keep-out around each macro, free of standard cells
     - 1 um or more
     - 1 um or more
   * - pin edges
     - all east, ``clk`` at the middle within 2 um
     - as in the top's pin table
   * - flops without scan
     - none
     - none
   * - chains
     - ``scan_in[k]`` to ``scan_out[k]`` for k = 0 to 3
     - k = 16 to 19
   * - one clock for each chain, no chain ending on ``*stage1*``, every scan
       flop on a chain
     - yes
     - yes

``tests/cases/floorplan_bad.def`` is a small bank floorplan that breaks these
rules: SRAMs in R0, a missing way, overlapping macros without keep-outs, a
clock pin on the west edge, a plain flop and no chains. ``make
check-floorplan-fails`` passes only when the check fails on it.
