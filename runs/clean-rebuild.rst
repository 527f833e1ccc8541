Rebuild from a clean checkout
=============================

``make signoff THREADS=8`` was run in a fresh clone of commit ``6dc23d0``, in
a build folder of its own outside the main checkout. The first rebuild
stopped in the top's closing stage. The clone was then brought to each later
commit and ``make signoff THREADS=8`` run again there, so that make reran only
the stages whose inputs' content had changed. The second rebuild, at commit
``a498f77``, reached ``SIGNOFF PASS`` at both levels; its layouts are the
signed-off ones of that commit.

First rebuild (commit ``ff85834``)
----------------------------------

The commits that followed while it ran changed only the own checks, the
records and the closing stage, and the clone was fast-forwarded to
``ff85834`` during the top's ECO, before the closing stage started, so every
stage ran the scripts of ``ff85834``. The run stopped in the top's closing
stage, so it did not reach sign-off.

The bank
~~~~~~~~

The bank took 36 minutes from synthesis to its views. Its synthesized
netlist, placed DEF, final DEF and netlist, LEF and the slow, typical and
fast Liberty views came out byte for byte the same as those of the signed-off
bank; its SPEF differs only in its date line.

The top
~~~~~~~

The top's netlist and placed database came out the same as those of the
signed-off top (closing run 4). After the clock-tree stage the two differ in
two hold buffers of the merge, which ``optimize_mirroring`` mirrored the other
way (``u_merge/hold18581`` and ``hold18634``, ``FN`` against ``N``), with the
same timing figures. From global routing on the runs part:

.. list-table::
   :header-rows: 1

   * - Stage
     - Signed-off top
     - Clean rebuild
   * - clock tree: WNS, hold
     - +0.5 ps, +7.5 ps
     - +0.5 ps, +7.5 ps
   * - global route: WNS, TNS
     - -72.6 ps, -1,348 ps
     - -74.1 ps, -2,302 ps
   * - detailed route, extracted: WNS, hold
     - -19.2 ps, -48.0 ps
     - -33.5 ps, -29.8 ps
   * - ECO, extracted: WNS, hold, slew misses
     - -33.4 ps, -10.9 ps, 22
     - -32.0 ps, -11.6 ps, 15
   * - closing stage
     - 131 swaps, 81 hold buffers, 16 repeaters; routed clean
     - 59 swaps, 53 hold buffers, 13 repeaters; 1,380 violations

In the closing stage the detailed router reached 1,380 violations by its
fifth iteration and kept them to its 64th:

.. code-block:: text

   [23:12:10] 59 cells swapped, 53 hold buffers, 13 repeaters, 1 clock cells moved; 1148 nets touched, 984 of them beside new or moved cells
   [ERROR DRT-1231] Pin u_merge/g_stream\[1\].data\[63\]$_DFF_P_/SE does not have access point
   [23:16:16] detailed route stopped on 1 pins without access; 248 nets near them are routed again
   [INFO DRT-0199]   Number of violations = 1380.
   Error: close.tcl, 270 detailed route left 1380 violations, see build/fss_top/reports/6_close_drc.rpt

Of the 1,380, 767 are shorts, 412 end-of-line keep-outs and 73 spacing
faults, on M2 (479), M3 (392) and M4 (307), most in the hub's columns beside
the banks' inner edges and along the closing stage's repeater nets. Commit
``ecb1615`` then routed every net again from a fresh global route when
violations remained, and the router ended at 1,381, the same 1,380 markers
(type, layer, box and nets) and one more. Commit ``358a51c`` took that step
out again.

Almost none of those markers lie in the layout. The first detailed route had
stopped with ``DRT-1231`` after it had reported 780 violations, and the
retry, in the same OpenROAD session, began its first iteration with 1,380
before it had routed anything; every later route in that session reported
them again. In the failed database the shapes are not there: at x = 248.8 um
on M3, where the report puts ``close_repeater_net_4`` against bank 1's
``out_data[238]``, the wires belong to other nets, and
``close_repeater_net_4`` runs on M4 and M5. A DRC check of the failed
database in a new session (``drt::check_drc_cmd``, first seen to catch a
short planted on M3) found one real short, a via that the full reroute put
83 nm into bank 2's M6 obstruction, and otherwise the same few hundred
markers as on layouts that had routed clean. The signed-off top's closing
runs 3 and 4 had stopped with ``DRT-1231`` too, but at 10% of the first iteration,
before any violation was reported, which is why their retries routed clean.

To confirm it, the closing stage was run once more on the rebuild's ECO
database, in a new session, with a local change that was not committed: the
nets of every cell within 2 um of ``u_merge/g_stream[1].data[63]`` were
added to those routed again before the only detailed route. That route met
no pin without access, began at 0 violations and ended clean:

.. code-block:: text

   [01:03:27] experiment: 1396 nets with those near the pin without access
       Completing 10% with 0 violations.
   [INFO DRT-0199]   Number of violations = 4014.
   [INFO DRT-0199]   Number of violations = 184.
   [INFO DRT-0199]   Number of violations = 0.
   [01:13:41] 6_close_estimate: WNS 44.0 ps, TNS 0.0 ps, hold -37.6 ps, hold TNS -10869.5 ps, slew 0, capacitance 0, fanout 0 misses

The fix that follows is to route once a session: when the router stops on a
pin without access, the stage writes the pin's instance to a file and fails,
and the stage's rule runs it again in a new session, which adds the nets near that
instance before its route. It touches the routing procedures that the ECOs
of both levels share, so it needs both levels rebuilt and signed off again;
the second rebuild below did that.

Sign-off of the trial
~~~~~~~~~~~~~~~~~~~~~

The trial went on through the swap stage (setup +5.7 ps, one pin over the
slew limit) and ``signoff run signoff/fss_top.toml`` on its layout:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 116 s
           fail slew/func/SS: 1 pins over; worst g_ingress[0].u_ingress/_1402_/A 0.3371 ns (at most 0.32)
   FAIL  equiv        5 of 6 items passed, 213 s
           fail registers: 1 of 8444 registers' next states differ from the synthesised netlist: g_ingress[1].u_ingress.port_desc[165]
   FAIL  gatesim      12 of 24 items passed, 262 s
   FAIL  rtl          4 of 6 items passed, 644 s

The equivalence and gate-level failures come from the top's ECO, not from
the trial's change. Its balancing of port registers moved
``g_ingress[1].u_ingress/port_desc[165]``, whose clock came straight from
the ungated tree, onto ``clknet_leaf_16_g_ingress[0].u_ingress/hash_clk``, a
leaf behind ``g_ingress[0]``'s hash clock gate, so the register took the
other unit's enable:

.. code-block:: text

   [22:42:03] port register g_ingress[1].u_ingress/port_desc[165]$_DFF_P_: clock at -57.1 ps from the mean, moved to clknet_leaf_16_g_ingress\[0\].u_ingress\/hash_clk at +0.1 ps

The move now keeps each register under its own clock gate or on the ungated
tree (``flow/fss_top/eco.tcl``). In the signed-off top the same step moved
86 registers, 85 of the tracker's ``link_tx_data`` and ``staging_data`` and
this same ``port_desc[165]``, every one onto a ``clk_regs`` leaf of the
ungated tree. ``port_desc[165]`` and ``link_tx_data[4]`` were traced back to
the ``clk`` port through buffers only before the move, and sign-off's
equivalence passed on that top, so the corrected step is expected to make the
same moves there; that build was not run again. The slew miss is followed up
in the second rebuild.

What the first rebuild showed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow does not repeat the top exactly at a fixed thread count: a tie in
``optimize_mirroring`` after the tree is enough to give another route. On
that route the rebuild met two faults of the flow that the signed-off top had
missed by chance. The closing stage's retry after ``DRT-1231`` counts the
violations that the stopped route left in the session, so it fails whenever
the router stops late in its first iteration; commit ``831f4e8`` fixed that
for the second rebuild. The ECO's balancing of port registers could move a
register behind another clock gate, which changes the function; commit
``db145f7`` fixed that. At ``ff85834``, ``make signoff`` from a clean
checkout did not reach the top's sign-off. The trial's sign-off covered the
top only; the rebuild's own checks were not run.

Second rebuild (commit ``a498f77``)
-----------------------------------

The clone was brought to ``5593406`` and ``make signoff THREADS=8`` run
again. Against ``ff85834`` that commit changed three things: the ECO's port
registers stay under their own clock gate (``db145f7``); the routing stages
route once a session and, after a pin without access, run again in a new
session with that pin's neighbours (``831f4e8``); and the closing stage gives
a repeater to every long net within 10% of the slew limit (``5593406``), for
the trial's slew miss: that net, ``g_ingress[0].u_ingress/net14135``, runs
166 um from a ``BUFx3`` to one ``INVx1`` and read 322.9 ps at its load in a
session of the trial's own layout with the shift constraints and the flow's
parasitics. Make reran the bank's ECO, whose database came out byte for byte
the same as before, so nothing after it in the bank ran again; at the top it
reran the ECO and every stage after it. The clock tree and routing of the top
are those of the first rebuild.

.. list-table::
   :header-rows: 1

   * - Stage (top)
     - Figures
   * - ECO, extracted
     - WNS -41.4 ps, TNS -220.8 ps, hold -6.9 ps, 18 slew misses; 86 port
       registers moved, all onto ``clk_regs`` leaves of the ungated tree
   * - closing stage
     - 72 swaps, 76 hold buffers, 28 repeaters (66 pins within 10% of the
       limit, macro pins included), 1 clock cell moved; 2,303 nets routed
       again, in one session, clean after 8 minutes
   * - closing stage, extracted
     - WNS -4.2 ps, TNS -7.1 ps, hold +2.0 ps, no slew miss
   * - swap stage
     - 13 cells one flavour faster; WNS +7.5 ps, hold +2.0 ps

The closing stage's detailed route met no pin without access:

.. code-block:: text

   [02:50:34] 72 cells swapped, 76 hold buffers, 28 repeaters, 1 clock cells moved; 2303 nets touched, 2062 of them beside new or moved cells
       Completing 10% with 0 violations.
   [INFO DRT-0199]   Number of violations = 5892.
   [INFO DRT-0199]   Number of violations = 184.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 0.
   [03:01:03] 6_close_estimate: WNS -2.9 ps, TNS -2.9 ps, hold -37.6 ps, hold TNS -10874.1 ps, slew 0, capacitance 0, fanout 0 misses

Sign-off passed the bank and failed the top on hold alone, at FF in both
modes, on two paths from a port:

.. code-block:: text

   SIGNOFF PASS fss_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   FAIL  slack        34 of 36 items passed, 144 s
           fail hold/func/FF: -0.000855 ns (at least 0), link_rx_data[69] to u_tracker/rx_port_data[69]$_DFF_P_/D; 2 of 18868 endpoints miss, by 0.001116 ns in all
           fail hold/shift/FF: -0.000855 ns (at least 0), link_rx_data[69] to u_tracker/rx_port_data[69]$_DFF_P_/D; 2 of 18868 endpoints miss, by 0.001116 ns in all

The closing and swap stages leave hold on port paths to the port budgets,
and the swap stage had read every port path at +2.0 ps or more. The budgets
count from the register whose clock arrives nearest the mean arrival at the
corners loaded; those stages load the slow and fast corners together, and
sign-off loads one a session, so each picks another reference register. In
sign-off the path started from ``rx_port_data[119]``'s clock at 265.3 ps; in
a session of the flow with the fast corner alone the reference arrived at
260.0 ps and the path read -6.1 ps, because the flow's parasitics also lack
the clock-gate nets that timing repair cloned (``STA-1650``, net not found),
which moves the mean. Commit ``a498f77`` adds the port hold stage after the
swap stage (physical design guide, section "Closing, swap and port hold
stages (top)"), which judges port paths in sessions of one corner and mends
them by swaps. Make reran the swap stage and what follows:

.. code-block:: text

   [03:41:05] 37 port paths below +2.0 ps at FF, 49 cells listed
   [03:41:43] 38 cells one flavour slower, 0 of them taken back; setup WNS at SS now 7.5 ps
   [03:42:17] 21 port paths below +2.0 ps at FF, 3 cells listed
   [03:42:52] 0 cells one flavour slower, 0 of them taken back; setup WNS at SS now 7.5 ps
   [03:43:26] port path to u_tracker/rx_port_data[69]$_DFF_P_/D misses hold at FF in this reading: -3.65 ps
   [03:43:26] 9 port paths miss hold at FF in this reading, none by more than 10.0 ps

32 of the 38 swaps were input buffers (``BUFx2`` L to R), 30 of them on
``link_rx_data`` into ``u_tracker/rx_port_data``. Sign-off then
passed both levels:

.. code-block:: text

   SIGNOFF PASS fss_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fss_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   slack setup/func/SS | 0.0075 ns (at least 0), u_tracker/qry_ready[2]$_SDFF_PN0_/QN to u_tracker/u_records_ram/u_ram/wd_in[95]
   slack hold/func/FF | 0.001602 ns (at least 0), link_rx_data[69] to u_tracker/rx_port_data[69]$_DFF_P_/D
   ir drop/VDD | 1.7074 % (at most 2), 12 mV at u_bank2 (109.728, 50.403)
   ir drop/VSS | 1.2979 % (at most 2), 9.08 mV at hold19662 (234.819, 213.3)
   clocks port_skew/func/SS/clk | 0.049633 ns (at most 0.05), u_tracker/link_tx_data[72]$_DFFE_PP_/CLK at 0.4933, mean 0.4437; 0 of 1284 port registers over
   clocks slew/func/TT | 43.494 ps (at most 60), u_tracker/link_tx_data[39]$_DFFE_PP_/CLK; 0 of 8444 pins over
   electrical slew/func/SS | 0 pins over; worst place13644/Y 0.3184 ns (at most 0.32)

The clone lies outside the project's working area, where the locked limits
cannot be reached, so its runs compared no lock; the top's run with
``--record`` (``runs/signoff.csv``) was made from the main checkout on the
same layouts, where the lock was compared. The port-register skew at
SS, 49.6 ps against 50, is thinner than closing run 4's 39.0 ps.

Repeatability of the top's clock-tree stage
-------------------------------------------

The first rebuild's top parted from closing run 4's after the clock-tree
stage, whose inputs were the same content (the placed database byte for byte,
the same scripts and bank views; the generated technology settings differ only
in the build folder's path). To tell a path dependence from a run-to-run one,
the stage was run twice more from the first rebuild's placed database, one
run after the other in one scratch folder, on 8 threads, with the clock-tree
scripts of closing run 4 (their content hashes match), the first run beside
the rebuild's own 8-thread run:

.. list-table::
   :header-rows: 1

   * - Run
     - ``5_cts.odb`` (MD5)
   * - closing run 4 (a working copy)
     - ``2fa5891c…``
   * - first rebuild (the fresh clone)
     - ``2cbd464b…``
   * - scratch folder, first run
     - ``42df50c6…``
   * - scratch folder, second run
     - ``2cbd464b…``, the first rebuild's

The two scratch runs differ from each other in the orientation of two cells
alone, ``u_crossbar/_4602_`` and ``u_merge/hold18581`` (R0 against MY), at
the same places, out of 55,123 instances. So the stage does not repeat from
run to run: ``optimize_mirroring`` settles ties between equal flips in an
order that varies. OpenROAD's pull request "dpl: make optimize_mirroring
deterministic" addresses such ties upstream; the installed OpenROAD (26Q2)
shows them. The bank, whose stages ran the same scripts, came out byte for
byte the same in both rebuilds. A clean checkout can therefore give the top
another tree and route than either rebuild, and such a layout has not been
through the closing stages or sign-off.

Two more runs of the stage with ``optimize_mirroring`` left out, one after
the other in another scratch folder on 8 threads, gave the same database
byte for byte (``f5f06047…``). Leaving it out of the top's clock-tree and
global-route stages changes the top's layout from its tree on, so it was
tried on a copy of the clone, with the change on a branch that did not land:
the tree came out with WNS +0.4 ps and hold +10.0 ps (+0.5 ps and +7.5 ps
with it), but the global route's first reading was WNS -258.2 ps and hold
-75.3 ps (-146.0 ps and -35.3 ps with it), on 0.7% more wire
(869,626 um against 863,799 um), and its repair had not ended after
24 minutes. Its worst path ran from the records SRAM's read data
(``rd_out[32]``, the SRAM clocked at 632.6 ps) into
``u_tracker/u_rx_ready/ready``; the cause of the larger miss was not traced. That run was stopped there; the signed-off layouts keep
``optimize_mirroring``, and the top stays unrepeatable from its tree on.
