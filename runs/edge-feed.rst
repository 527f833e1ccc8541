Clock feed for the edge channels
================================

The top's layout at the RTL with the update-slot mend (run ``slot-turns``,
commit ``192cfe8``) stopped at global routing with 216 overflows in the west
channel, after hold repair of late port registers there (run record
"Time-outs behind responses at the update slot"). This record finds why
those registers were late, mends the clock tree stage for them, and settles
how placement times the paths out of a bank. The bank was built again from
an empty build folder first (``make gds-bank views-bank THREADS=8``): every
stage gave the figures of run ``port-clock``, its views equal the committed
ones apart from the hand-off header line, and sign-off's rebuilt check
passed.

Why the west channel's registers were late
-------------------------------------------

The tree stage's database before repair (the top's placement of the present
RTL, which repeats run ``slot-turns``' +18.0 ps) was read register by
register, each with its chain of tree buffers. The ingress port registers at
x 1 to 7 um, y 76 to 88 um hang from this chain (buffer, location in um,
arrival at its output in ps):

.. code-block:: text

   clkbuf_1_0_0_clk_regs (185, 110) 268 < clkbuf_1_0_1_clk_regs (183, 68) 306
   < clkbuf_2_1_0_clk_regs (183, 54) 341 < clkbuf_3_3_0_clk_regs (183, 89) 379
   < clkbuf_3_3_1_clk_regs (183, 43) 420 < clkbuf_5_14_0_clk_regs (183, 14) 466
   < wire24897 (36, 43) 558 < clkbuf_leaf_18_clk_regs (3, 86) 619

The builder places the branch points of its H-tree off the macros, so every
level of this branch stands in the hub at x 183 um and the branch runs up
and down the hub for 200 um before a 176 um wire crosses bank 2 to the west
channel. Its registers arrive 95 ps after the clock's mean. The tree
stage's balancing step cannot help: it moves a late branch only to a tree
net whose driver lies no further away than its present one, and every such
net is as late. The leaf buffer itself lies 76 um from its driver (the
repair buffer ``wire24897``), so the long wire lies one level up.

The mend
--------

The top's own tree settings now run ``feed_far_late_branches``
(``flow/scripts/clock_feed.tcl``) before the port-register step. Each
ungated tree buffer whose registers all arrive more than 40 ps after the
mean and whose driver lies more than 80 um away (the topmost of a line of
such buffers) joins a group with the others within 80 um. Each group gets a
chain of ``BUFx16f`` buffers, one every 60 um, from the trunk of the
register tree (the ungated buffer with the most registers below it) along
x and then y to the group's centre. The chain then arrives well before the
mean, so its first buffer takes the ungated tree net near the trunk whose
arrival brings the group nearest the mean, measured again after each move,
three passes at most. The port-register step then delays the port
registers that remain early, as before.

Trials on the placement of run ``slot-turns`` (6 threads, outside make):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Port registers off the mean (of 1,284)
     - Before repair
     - After repair
   * - builder's tree and balancing (run ``slot-turns``)
     - up to +95.7 ps, 388 over 50 ps
     - -598.4 ps, hold -148.3 ps
     - -151.1 ps (TNS -1,005.3 ps), 8,357 hold buffers
   * - chains for late leaf buffers only
     - up to +106.9 ps, 263 over 50 ps
     - -497.3 ps, hold -135.8 ps
     - not run
   * - chains for late branches, before balancing
     - up to +45.0 ps, none over
     - -524.8 ps, hold -71.3 ps
     - not run
   * - the same after the banks are hung, with a trunk found by the first
       buffer on the clock net (a bank's feed buffer)
     - up to +172.4 ps, 84 over
     - -498.3 ps, hold -225.4 ps
     - not run
   * - the same, trunk found by registers below, one pass of moves
     - up to +46.6 ps, none over
     - -509.3 ps, hold -62.0 ps
     - -151.1 ps (TNS -577.1 ps), hold +7.4 ps, 7,049 hold buffers

The last trial's global route had no overflow: the first,
resistance-aware route read -24.7 ps (TNS -770.2 ps, hold -20.1 ps),
against -34.0 ps for the layout of run ``driver-sizing``, and the stage went
on into its repair branch. The remaining setup miss at the tree stage is
the path described next.

Placement's timing of paths out of a bank
-----------------------------------------

The worst path after the tree runs from bank 1's ``in_busy`` through the
crossbar's selection of the banks' busy and slots-low flags into every
bank's ``in_valid``. Global placement left the crossbar's register
``slots_low[1]``, the gate that drives its data input and the AND of its
output with the busy flag at the die's east edge (x 383 to 440 um, y 106 to
114 um), at the mouth of the channel between banks 1 and 3, 180 um from
both ends of the path, whose pins all lie at the hub's edges.

Read on the placed database, the placement stage's own settings give that
path +91.8 ps; propagated on the tree's database it reads -172.5 ps. With
ideal clocks, OpenSTA launches from a bank's clock pin at the pin's latency
plus the view's arc (207.1 ps to ``in_busy``), and captures at the pin's
latency less the view's ``min_clock_tree_path`` (192.5 ps). With propagated
clocks it adds the view's ``max_clock_tree_path`` (259.2 ps) at the launch
and nothing at the capture. The placement settings time each bank's pin
259.2 ps early at the launch and 66.7 ps early at the capture, so the
capture lands where the tree puts it, 259 ps before the registers' mean, but
the launch lands 259 ps early too, and the stage reads every path out of a
bank about 260 ps optimistically. Its comment said the opposite, that the
ideal launch was 278.5 ps late.

A late latency of 0, which launches these paths as the tree does, was run
through placement and the tree stage on 8 threads (the mend above with one
pass of moves): placement read -234.9 ps (TNS -667.9 ps), with a bank's
scan output into ``scan_out[5]`` and the four ``in_valid`` paths worst, and
the crossbar's cells still at the east edge; the tree stage ended at
-209.5 ps with a TNS of -17,949 ps (tracker registers behind
``link_tx_ready`` at -108 ps, bank 1's scan output to ``scan_out[5]`` at
-245.1 ps), 6,710 hold buffers and port registers up to +54.4 ps off the
mean. The settings therefore stay, and their comment and the physical
design guide now state what OpenSTA does. A step that pulls the cells of
failing paths that stand far beyond both ends back to their nets' centre
after global placement brought the three crossbar cells to x 233 to 248 um
in a trial on that placement, with 741 cells moved; it was not run further
and is not in the flow.

Run ``edge-feed`` (commit ``d4451a7``)
--------------------------------------

The top was laid out with the flow of commit ``d4451a7`` (``make gds-top
views-top THREADS=8``, bank built first in the same build folder). It had
reached global routing's repair branch when the run record was written, and
was not routed, repaired or signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``edge-feed``
     - Run ``slot-turns`` (same RTL, builder's tree)
     - Run ``driver-sizing`` (RTL before the mend)
   * - placement
     - +18.0 ps, cell area 8,179.0 um2
     - +18.0 ps, 8,179.0 um2
     - +33.4 ps, 7,901.8 um2
   * - port registers at the tree stage (of 1,284)
     - up to +50.8 ps off the mean, 17 over 50 ps
     - up to +95.7 ps, 388 over 50 ps
     -
   * - clock tree, before repair
     - -514.1 ps, hold -71.7 ps
     - -598.4 ps, hold -148.3 ps
     -
   * - clock tree
     - -151.1 ps (TNS -8,214.1 ps), hold +7.4 ps, 7,169 hold buffers
     - -151.1 ps (TNS -1,005.3 ps), hold +7.4 ps, 8,357 hold buffers
     - -33.0 ps (TNS -1,843.9 ps), hold +5.7 ps
   * - first global route
     - no overflow; -62.4 ps (TNS -9,641.6 ps), hold -13.2 ps
     - 216 overflows in 69 places, stopped
     - no overflow; -34.0 ps (TNS -2,367.8 ps), hold -12.1 ps

.. code-block:: text

   [19:04:15] clock clk: 1 late branches (up to 98.0 ps late) at (35.7, 43.5) fed through 4 buffers from net24873
   [19:04:15] clock clk: 7 late branches (up to 115.5 ps late) at (92.0, 107.2) fed through 3 buffers from net24873
   [19:04:31] chain 0, pass 0: its 71 registers arrived -172.2 ps from the mean; its start moved to delaynet_11_clk
   [19:04:46] chain 0, pass 1: its 71 registers arrived -26.2 ps from the mean; its start moved to clknet_leaf_12_clk
   [19:05:02] chain 0, pass 2: its 71 registers arrived +19.1 ps from the mean; its start moved to clknet_1_0_0_clk_regs
   [19:07:07] 28 port-register delay buffers; port registers of clk: worst +50.8 ps from the mean of 481.9 ps  at u_merge/egress_data[241]$_DFF_P_/CLK, 17 of 1284 more than 50 ps
   [19:35:42] 6_grt_initial: WNS -62.4 ps, TNS -9641.6 ps, hold -13.2 ps, hold TNS -150.4 ps, slew 477, capacitance 1, fanout 0 misses

Its repair branch then routed with the plain layer assignment, which read
-304.9 ps (hold -195.9 ps), and was repairing on that route when this
record was written. In the trial of one pass of moves on 6 threads, the same
reading was -491.4 ps (hold -224.5 ps), and its hold repair had not
finished after 1 hour 45 minutes.

The chains' moves went back and forth: the last pass left the groups 18 to
19 ps after the mean, inside the 40 ps tolerance, and the port registers at
the east edge, whose branches were less than 40 ps late and so not fed,
set the worst figure. The tree stage's worst setup path is still bank 1's
``in_busy`` into the banks' ``in_valid`` through the crossbar cells at the
east edge (placement above is unchanged). The first global route reads
28 ps worse than that of run ``driver-sizing``, and its TNS is four times
as large.

The bank's sign-off in the same build folder, with the sign-off command
installed now (1.6d), read SIGNOFF OPEN: 29 checks passed, and gate-level
simulation failed ``test=timeouts`` from the reseeded start seed2 on both
netlists (3 errors: two retries of ``query_turn_among_retries`` later than
its bounds of 31 and 26 cycles, and a flow of ``response_behind_timeouts``
that left ``UNRESOLVED`` where the test expects a time-out). The row stands
in the pending list; these are the seed failures known at RTL.

Not run
-------

- Global routing's repair, detailed routing, the ECO, closing, swap and
  slew stages, the views and sign-off of the top at this RTL.
- The top's gate-level simulation with the sign-off command installed now.
- The stray-pulling step beyond its first trial, and the timing of the
  placement with a late latency of 0 after global routing.
