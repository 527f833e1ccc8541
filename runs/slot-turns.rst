Time-outs behind responses at the update slot
=============================================

A last time-out could wait without bound for the tracker's update slot
towards the banks, and while it waited no other query was retried or timed
out. The fault was found by driving the block's ports with legal input: bank
0 took a new flow on stream 0 and an install in every cycle, every bank 0
query was answered within 8 cycles, and unanswered flows of banks 1 to 3
arrived in groups of three every 20 to 60 cycles (``TICK`` 32, ``TICKS`` 2,
``RETRIES`` 2). The first unanswered flow's descriptor left 1,900 cycles
late, only after the bank 0 load stopped, and for those 1,900 cycles no
query was retried and no entry ended by time-out.

Cause
-----

Bank 0, busy with installs, took each response's update late, so a response
held the slot for about ten cycles, and the next response was already
waiting at its decision when the slot freed. A response that was ready
always went first, so a last time-out never got the slot. The records kept
one expiry pick for retries and time-outs, and it stayed on the waiting
time-out, so every retry and time-out behind it waited too, although a retry
needs no slot.

Mend
----

Commit ``192cfe8`` changes only the tracker:

- A response and a last time-out that both wait for the slot take it in
  turn. A response goes first unless it went ahead of a waiting time-out the
  last time (register ``timeout_turn``).
- A response to the time-out's own query still goes first, since it came
  before that query ended. Without this exception, a sweep of 324 directed
  runs gave 6,231 responses dropped as stale behind their own query's
  time-out, which the interface allows but the reference model reports
  when the response came 6 cycles before the window opened. With it, the
  sweep gave none.
- Retries and last time-outs have picks of their own, each in turn from
  the record after the one it served last, so a retry never waits for a
  time-out. With the turn alone, retries still waited behind a waiting
  time-out, up to 21 cycles each, and came up to 234 cycles apart under the
  fault's load.

The interface specification, section "Where requests meet", now gives the
resulting bounds: a last time-out ends its entry within 32 cycles of its
window when it finds the slot taken (24 while it is free), plus up to 20
cycles for each expired query ahead of it in index order that ends first,
and a response writes the directory within 58 cycles (45 before), because a
response and the one ahead of it can each wait for one time-out.

Tests
-----

``timeout_behind_responses`` (run ``test=timeouts``) drives the fault's load
for 2,470 cycles, with at most two groups of unanswered flows held at once
so that the link stays below its capacity. ``timeout_every_entry`` opens
all 48 entries with unanswered flows at ``RETRIES`` 2 and 3. Both take their
bounds from the interface.

.. list-table::
   :header-rows: 1

   * - Figure (``test=timeouts``)
     - RTL before (``adcbc41``)
     - RTL now (``192cfe8``)
     - Bound
   * - longest release after an unanswered flow's last attempt
     - 2,067 cycles
     - 121 cycles
     - 460
   * - longest spacing of an unanswered flow's attempts
     - 2,063 cycles
     - 91 cycles
     - 148
   * - unanswered flows ended by time-out while bank 0 was loaded
     - 0 of 6
     - 36 of 36
     - at least half
   * - ``timeout_every_entry``, first query to release, ``RETRIES`` 2 and 3
     -
     - 375 and 515 cycles
     - 1,500 and 1,736

.. code-block:: text

   RTL before the mend, with the new test:
     ERROR ... timeout_behind_responses: unanswered flow 0 left 2055 cycles after its last attempt (bound 460)
     ERROR ... timeout_behind_responses: retry 2 of unanswered flow 5 came 2063 cycles after the previous attempt (bound 148)
     ERROR ... timeout_behind_responses: only 0 of 6 unanswered flows ended by time-out during the load
     BENCH FAIL: 11 errors
   RTL now:
     load of cycles 9635 to 12105: 253 bank 0 queries, 227 bank 0 retries, 36 unanswered flows
     longest retry spacing 91 (bound 148), longest release after the last attempt 121 (bound 460)
     RETRIES 2: 48 entries, 144 transfers ... longest time from the first query to the time-out release 375 (bound 1500)
     BENCH PASS

The project's mutation check drew a mutant in the new time-out pick
(record 55's attempt bit 1 held at 0 in the last-attempt compare), which no
test caught until ``timeout_every_entry`` took every entry through its last
time-out. The function checks of ``signoff run`` (lock, design, bench,
coverage, mutants) then passed at the top with 29 of 30 and 19 of 20
mutants caught, lines 98.96% and branches 98.54%. The bench's rate and
latency figures are unchanged (``pair_rate`` 2000, ``release_rate`` 1000,
``bank_rate`` 1000, ``pass_latency`` 10).

Bounds in simulation
--------------------

The interface's figures were checked in RTL simulation with probes on the
tracker's update slot and the banks' update ports, under the six loads of
the earlier study of the slot, a sweep of 324 directed runs (one or two
busy banks, retries, ageing intervals 4 to 6, install spacing and answer
delay varied) and a load with ``TICK`` 64. The probes are not part of the
repository. The worst figures were a response at 56 cycles (bound 58), an
install at 38 (bound 44), and a last time-out at 32 cycles after its window
with nothing ending ahead of it (bound 32), and at most 32 + 20 for each
expired query that ended ahead of it. A retry left at most one cycle after
its expiry plus two for each retry picked first. No proof was made.

Not met or not run
------------------

- Other seeds of ``test=timeouts`` fail, which the bench does not run. In
  40 seeds, ``query_turn_among_retries`` failed 11 times before the mend
  and 10 times after it ("query index 0 generation 11 was not retried
  within 22 cycles"): three banks' query writes in consecutive cycles hold
  back the record RAM's send reads for about 20 cycles, the known priority
  of query writes. ``response_behind_timeouts`` failed once after the mend
  (seed 17) and never before: a flow of its unanswered set left with
  verdict ``UNRESOLVED``, which the reference model accepts because the
  bank's pending entries were all in use, where the test expects a time-out.
  Responses now wait behind time-outs, so entries stay open longer.
- At the fault's own rate, without the test's limit of two groups held, the
  link carries about one transfer every 3.5 cycles, near its capacity:
  retries came up to 160 cycles apart and some descriptors of the unanswered
  banks left ``UNRESOLVED`` because their bank's entries were all open. The
  slot's turns give one time-out for each response into a slow bank, so
  time-outs are served at most once every 12 cycles or so.
- The reference model's margin on a response that came before the window
  (6 cycles) is tighter than the interface: in the TICK 1 loads, 9 time-outs
  took the slot while their own query's response was still queued or being
  read, which the interface allows.

Layout of the top (run ``slot-turns``)
--------------------------------------

The top was laid out from the RTL of commit ``192cfe8`` with the flow of
that commit (``make gds-top views-top THREADS=8``, bank unchanged). It did
not get past global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``slot-turns``
     - Run ``driver-sizing`` (RTL before the mend)
   * - placement
     - WNS +18.0 ps, cell area 8,179.0 um2
     - +33.4 ps, 7,901.8 um2
   * - clock tree, before repair
     - WNS -598.4 ps, hold -148.3 ps
     -
   * - clock tree
     - WNS -151.1 ps, TNS -1,005.3 ps, hold +7.4 ps, 8,357 hold buffers
     - WNS -33.0 ps, TNS -1,843.9 ps, hold +5.7 ps
   * - global route
     - 216 overflows in 69 places, stopped
     - no overflow, -34.0 ps before its repair

The tree is the cause. The builder's H-tree buffers stand on the channels
between the banks (x 183 and 257 um), and the registers in the narrow
channels at the die's left and right edges hang from them through long
wires. Here the leaves of ``g_ingress[1]``'s port registers, at x 2 to 3 um,
hang from ``clkbuf_5_14_0_clk_regs`` at (183.0, 13.5) through a repair
buffer whose stage reads 147.1 ps, and the port registers' clock spread from
their mean by up to +95.7 ps, 388 of 1,284 of them by more than 50 ps (the
sign-off limit is 50 ps). The tree's balancing step found late subtrees on
the right channel and under ``clkbuf_2_1_0_clk_regs`` (525 registers, 83 ps
late), but within its reach of the present driver plus 20 um it chose the
net each was already on, so nothing changed. Hold repair of the late port
registers' inputs then put 8,357 buffers in, and every overflow of the
global route lies in the left channel beside the ingress SRAMs
(x 0 to 40 um, y 80 to 160 um), where global routing's wire length rose to
1,138,507 um against 958,362 um after placement.

The worst setup path after the tree runs from bank 1's ``in_busy`` through
the crossbar into the banks' ``in_valid`` (-151.1 ps). Its AND with
``slots_low[1]`` was placed at the die's right edge (x 439.7 um), beside that
register, and the path crosses the die twice. Read again on the placed
database with the placement stage's own settings, the path has +91.8 ps:
the stage times bank 1's clock pin 259.2 ps early, and with ideal clocks the
view puts ``in_busy`` 207.1 ps after the pin, so the data leaves at
-52.1 ps. After the tree the view puts it 466.3 ps after a pin clocked
253.9 ps before the registers' mean, so it leaves at +212.4 ps. Paths
launched from a bank are so read about 264 ps early at placement, which is
the opposite of what the placement settings' comment records ("paths out of
a bank were timed 278.5 ps later than the tree makes them"). This was not
followed further, and the next layout of the top must settle it first.

Three trials from the same netlist at 7 threads, in a scratch build
folder, tested the two causes. None is in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed
     - Port registers' spread after the tree
     - Tree stage
   * - flow as committed (reproduces the run's tree stage)
     - +18.0 ps
     - +95.7 ps, 388 of 1,284 over 50 ps
     - -598.4 ps before repair, -151.1 ps after, 8,357 hold buffers
   * - balancing reach 120 um, tree stage only
     - +18.0 ps
     - +60.9 ps, 148 over 50 ps
     - -407.8 ps before repair
   * - banks' launch latency 0 at placement
     - -234.9 ps
     - +111.4 ps, 445 over 50 ps
     - -211.6 ps, 8,428 hold buffers
   * - both
     - -234.9 ps
     - +56.1 ps, 53 over 50 ps
     - -210.0 ps, 7,348 hold buffers

With the banks' launch timed at the pin, placement read the bank 1 paths
honestly (-234.9 ps to ``scan_out[5]``, -142.3 ps through ``in_busy``) but
still put ``slots_low[1]`` and its AND at the right edge (x 435 um), so
repair could not mend them. A wider reach of the balancing step brings the
port registers near their limit but leaves over 7,000 hold buffers. The
next layout of the top needs a tree that serves the edge channels from
earlier nets and a placement that keeps the crossbar's bank-status logic
between the banks, judged at the tree stage before global routing.

.. figure:: fss_top-place-slot-turns.png

   ``fss_top`` placed in run ``slot-turns`` (commit ``192cfe8``), before the
   tree stage. The ingress logic fills the left channel beside the two
   owner-table SRAMs, where the global route's overflows lie, and the egress
   port registers stand along the right edge.
