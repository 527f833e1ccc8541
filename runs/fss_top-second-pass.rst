Top second pass
===============

This pass took the top from a new synthesis to GDS with ``make gds-top
THREADS=8``, with the bank's views from its second pass (run record "Bank
second full pass"), and ran ``signoff run signoff/fss_top.toml``. The stage
scripts of commit ``de22669`` built it up to detailed routing, and those of
commit ``d1d1733`` built the ECO and the GDS. It is
the first top with a routed database, GDS and a whole sign-off run, and it is
not signed off.

.. code-block:: text

   [07:36:02] install queue and head: 1246 cells gathered in 21.3 um square at the die centre
   [07:37:16] placed WNS 35.2 ps, TNS 0.0 ps at the slow corner
   [07:40:10] clock clk: root delayed by 2 buffers of 36.0 ps for the latest block's 56.6 ps, mean arrival 450.6 to 481.5 ps
   [07:40:38] block u_bank0 clocked at 196.8 ps against a target of 203.0 ps
   [07:40:39] block u_bank1 clocked at 194.6 ps against a target of 203.0 ps
   [07:40:41] block u_bank2 clocked at 209.9 ps against a target of 203.0 ps
   [07:40:43] block u_bank3 clocked at 208.5 ps against a target of 203.0 ps
   [07:47:31] 5_cts: WNS -39.0 ps, TNS -1448.9 ps, hold 7.2 ps, hold TNS 0.0 ps, slew 192, capacitance 1, fanout 0 misses
   [07:49:24] 6_grt_initial: WNS -233.8 ps, TNS -30317.4 ps, hold -87.6 ps, hold TNS -10760.1 ps, slew 526, capacitance 1, fanout 0 misses
   [08:25:15] 6_grt: WNS -196.2 ps, TNS -52339.6 ps, hold -9.4 ps, hold TNS -58.9 ps, slew 210, capacitance 0, fanout 0 misses
   [08:47:06] 6_route: WNS -191.7 ps, TNS -37067.6 ps, hold -5.4 ps, hold TNS -23.5 ps, slew 190, capacitance 0, fanout 0 misses
   [09:53:09] 6_final: WNS -60.6 ps, TNS -2657.3 ps, hold 7.5 ps, hold TNS 0.0 ps, slew 149, capacitance 0, fanout 0 misses
   FAIL  slack        35 of 36 items passed, 149 s
           fail setup/func/SS: -0.060606 ns (at least 0), u_crossbar/g_stream[0].u_queue/read_slot[4]$_SDFFE_PN0P_/QN to u_bank0/in_sig[13]; 104 of 18873 endpoints miss, by 2.403 ns in all
   FAIL  ir           0 of 2 items passed, 572 s
           fail drop/VDD: 6.0051 % (at most 2), 42 mV at u_bank2 (109.728, 50.403)
           fail drop/VSS: 6.1167 % (at most 2), 42.8 mV at u_bank1 (320.976, 164.133)

The sign-off run passed 23 checks, among them DRC, LVS, routing, equivalence,
the gate-level bench, hold (+7.5 ps) and clock slew. It failed on setup,
static drop, port-register skew (52.5 ps at SS on 106 of 1,284 port registers,
against 50 ps) and slew, which stand in ``signoff/pending``, on 52 unread
inputs and 3 constant outputs that the interface ignores or fixes and a
shift-mode reset crossing entry that matched nothing (allowed and removed in
the configuration, and both checks then passed on a run of their own), and on
the record. A second whole run with ``--record``, with these fixed, wrote the
record and gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1068 s
   SIGNOFF OPEN fss_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Power at TT is
178.7 mW with the four banks.

The project's own checks on this layout: the scan shift passes through all
twenty chains; flat timing with the banks' netlists and parasitics reads
-86.1 ps setup at SS and -10.7 ps hold at FF; the skew over all registers of
``clk`` is 246.3 ps at SS; the RC fit is +8.3% in total with 55.2% of nets
within 15%; the plain channels are 0.81 and 1.08 um and SLVT is 17.6%; and
the global and detailed route stages lie 135.6 and 131.1 ps from the sign-off
WNS, outside their margins.

What changed since the first pass
---------------------------------

The first pass stopped in the repair after global routing (``DPL-0036``).
That repair now runs with no incremental route open, legalizes with the
stage's own displacement limit and routes again, and it stopped nowhere. The
install queue and its head logic are gathered at the hub's centre after global
placement, which took the worst placed path (the queue's read slot through
the head's hash to the banks) from -92.5 ps to met: placed WNS is +35.2 ps.

The tree's late east column (110 ps) is moved earlier, the chains are
stitched again by leaf, and the banks are fed from the clock port with the
top's root delayed by 72 ps to meet them, which put all four banks within
8 ps of their target. The first pass reached -123.7 ps after its tree with
15,657 hold buffers; this one reached -39.0 ps with 8,857.

The top's ECO repaired setup from -191.7 ps to -21.4 ps on its own estimate
(683 cells resized, 28 cloned) and inserted 395 hold buffers. Its detailed
route of the 16,037 touched and neighbouring nets stopped after 30 minutes
with ``DRT-1231`` on ``u_crossbar/g_stream[1].u_queue/g_entry[2].value[189]/SI``,
so the top's ECO now routes every net again from the global route's guides
(30 minutes on 8 threads, no violation left).

Open after this pass
--------------------

Setup misses by 60.6 ps at SS on 104 endpoints, on the crossbar queues' read
slots into the banks' descriptor inputs, a path shaped like the install path
that the gathering cured; the crossbar queues were not gathered. After
routing, the worst paths were the input ``link_tx_ready`` into the tracker's
128 output registers, which had collected six hold buffers in series; after
the ECO they no longer head the list. Static drop is 6.0% on VDD and 6.1% on VSS at the banks,
against 2.0%, which points at the joints between the top's M7 straps and the
banks' M6 pins; the grid was not analysed further. Slew misses 149 pins at SS,
most on the test enables of clock gates that the repair cloned
(``clone_1_..._u_icg/SE``, up to 0.83 ns in shift mode); the repair should not
clone clock gates. The global route's repair ran 36 minutes, 30 of them on
two hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Other
   * - placement
     - +35.2
     - 0
     -
     - 69.2% utilization, overflow 0
   * - clock tree
     - -39.0
     - -1,449
     - +7.2
     - 8,857 hold buffers, 70.4% utilization
   * - global route
     - -196.2
     - -52,340
     - -9.4
     - overflow 0, 70.8% utilization
   * - detailed route
     - -191.7
     - -37,068
     - -5.4
     - 0 violations
   * - final (extracted)
     - -60.6
     - -2,657
     - +7.5
     - 149 slew misses
