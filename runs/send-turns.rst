Send turns at the record memory
===============================

The tracker keeps each open query's key, destination and generation in one
single-port 64x256 and reads it again for every transfer on ``link_tx``.
Until this change the port served a bank's query write first, then a
response read, then a send read, and a send read was scheduled only in a
cycle in which no bank offered a query and no response waited. New flows in
three banks write their queries in consecutive cycles, so sends stopped for
as long as the writes lasted, and a retry that fell due then went out late
with the link idle.

Cause and mend
--------------

With ``TRACKER_CFG`` at TICK 8, TICKS 2 and RETRIES 3 and ``link_tx_ready``
held high, one unanswered bank 3 flow was opened, and both parser streams
then offered new flows of banks 0 to 2 in every cycle, two banks at a time.
No query left on ``link_tx`` while the 36 query writes ran, and the retry
that fell due among them waited up to 24 cycles with the link free. With
answered new flows, a response read took the port in the cycle after each
query write or send, the link ran at one transfer every four cycles, and a
due retry collected up to 22 idle cycles behind the others.

The schedule now gives a waiting send the port ahead of a response, and in
the cycle of a query write or a response read also ahead of the banks'
queries (``send_turn`` in ``fss_tracker.sv``). Queries and responses hold
back a send read by one cycle at most, a response is read in one of the two
cycles after a send's read that the link leaves free, and a bank's query
waits at most one cycle for a send. The interface specification, section
"Where requests meet", states the retry bound and adds a send to what can
hold back a response's read.

Tests
-----

Two tests in the ``+test=timeouts`` run measure, for 16 rounds each, the idle
link cycles between a retry's latest time-out and its transfer:
``retry_among_query_writes`` with unanswered new flows and
``retry_among_response_reads`` with answered ones. Bench builds with
Verilator 5.046, seeds given as ``+seed=N``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``retry_among_query_writes``
     - ``retry_among_response_reads``
     - ``test=timeouts``, seeds 1 to 40
   * - before the change (commit ``528c950``)
     - up to 24 idle cycles, fails in the default run and with 40 seeds
     - not reached (the run stops at 20 errors); 51 to 56 idle cycles with
       the first test skipped
     - 40 fail (11 of 40 before the new tests were added)
   * - send turn only in the cycle of a query write or a response read
       (commits ``758d0bd`` and ``4d77942``)
     - 0
     - up to 21 and 22, fails with 40 seeds
     - 40 fail
   * - this change (commit ``e7e359a``)
     - 0
     - at most 3
     - 40 pass

Every other bench run passed from three starts each (its own, ``+seed=1``
and ``+seed=2``, with Verilator's reset randomisation) with the figures of before: pass latency 10
cycles, pair rate 2000, bank rate 1000 and release rate 1000 per 1,000
cycles. ``query_turn_among_retries`` and ``response_behind_timeouts``, which
failed with 10 and 1 of 40 seeds before, pass with all 40.

Bank sign-off
-------------

The bank was built again from an empty build folder (``make gds-bank
views-bank THREADS=8``): its final reading is +65.2 ps and hold +8.4 ps, and
its Liberty views and abstract equal the committed ones apart from their
header lines. With signoff 1.6d the first sign-off run read SIGNOFF FAIL
with 29 passed, because gate-level simulation now passed ``test=timeouts``
from every start and the pending row for it no longer matched a failure. With
the row taken out, ``make signoff-bank THREADS=6`` gave **SIGNOFF PASS** (30
passed), with the recorded figures unchanged.

The top at this RTL (run ``send-turns``)
----------------------------------------

Global placement of the new netlist again left two cells of the crossbar's
selection of the banks' busy and slots-low flags at the die's east edge. The
top's placement settings now move every cell on a path from a bank's output
to a bank's input that stands outside the hub to the hub's nearest edge
(commit ``d5f39bd``): 2 of the 25 cells on 16 such paths, by 133.8 um on
average.

.. code-block:: text

   [05:43:25] bank-to-bank logic: 16 paths, 25 cells, 2 moved into the hub (x 180.8 to 260.8 um), 133.8 um on average
   [05:50:43] placed WNS -13.7 ps, TNS -18.5 ps at the slow corner
   [06:03:32] 15 port-register delay buffers; port registers of clk: worst +34.0 ps from the mean of 494.9 ps  at g_ingress[0].u_ingress/port_desc[127]$_DFF_P_/CLK, 0 of 1283 more than 50 ps
   [06:18:39] 5_cts: WNS -14.5 ps, TNS -20.5 ps, hold 6.3 ps, hold TNS 0.0 ps, slew 161, capacitance 0, fanout 0 misses
   [06:32:56] 6_grt_initial: WNS -32.1 ps, TNS -132.7 ps, hold -11.2 ps, hold TNS -527.7 ps, slew 381, capacitance 1, fanout 0 misses
   [06:38:02] plain global route for the repair: WNS -184.4 ps, hold -39.7 ps

.. figure:: fss_top-place-send-turns.png

   The top placed (run ``send-turns``, commit ``e7e359a``)

A trial on 4 threads without the move, from the same netlist, placed at the
same -13.7 ps and read the same -493.1 ps before the tree's repair, so the
two cells were not on the worst paths of this netlist; it was stopped there.
The clock-feed step found no late branch on this placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``send-turns``
     - Run ``edge-feed`` (RTL with the update-slot mend)
     - Run ``driver-sizing`` (RTL before it)
   * - placement
     - -13.7 ps, cell area 8,200.9 um2
     - +18.0 ps, 8,179.0 um2
     - +33.4 ps, 7,901.8 um2
   * - port registers at the tree stage (of 1,283)
     - up to +34.0 ps off the mean, none over 50 ps
     - up to +50.8 ps, 17 over 50 ps
     -
   * - clock tree
     - -14.5 ps (TNS -20.5 ps), hold +6.3 ps, 7,428 hold buffers
     - -151.1 ps (TNS -8,214.1 ps), hold +7.4 ps, 7,169 hold buffers
     - -33.0 ps (TNS -1,843.9 ps), hold +5.7 ps
   * - first global route
     - no overflow; -32.1 ps (TNS -132.7 ps), hold -11.2 ps
     - no overflow; -62.4 ps (TNS -9,641.6 ps), hold -13.2 ps
     - no overflow; -34.0 ps (TNS -2,367.8 ps), hold -12.1 ps

The worst path at the tree stage runs from the core reset synchronizer's
output across the die to the install port's ready counter at the east edge
(``u_install/u_ready/used[2]``).

Not run
-------

- The top's later stages, its views and sign-off at this RTL (see the
  README's status for where the run stood).
