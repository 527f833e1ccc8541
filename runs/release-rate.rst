Release at one descriptor per cycle
===================================

A bank drained its held backlog at one descriptor every five cycles, because
its single release credit made a round trip through the merge (finding L6 of
the design review), and it took no new descriptor meanwhile. The change in
commit ``fa9c6cb`` gives each bank five credits, one for each cycle of the
round trip, and the merge a five-deep release queue for each bank. The entry
just read takes its next head from the hold-queue RAM's output, so one list
is read in back-to-back cycles. It was reviewed before its RTL was committed
(the design review's section "Release change review").

The testbench's ``r4_full_rate_release`` holds 210 descriptors of one silent
flow in bank 3, answers the query once the streams are quiet, and measures
the drain from the first released descriptor on the egress to the last:

.. code-block:: text

   before (commit 1873100):  FIGURE release_rate 200    (209 released in 1046 cycles)
   after  (commit 8368ac6):  FIGURE release_rate 1000   (209 released in 210 cycles)

The bank-pipeline model was given a two-slot release queue. It found that
two drained entries could free in one cycle once the queue let both wait for
it, which the RTL never does (it retires one entry a cycle); the model now
frees one entry a cycle too, and passes with 7,628,401 states in 114 s
(``model_two_entries_free`` among the protocol models' findings).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``bench_release_rate`` (held descriptors a thousand cycles)
     - 200
     - 1000
   * - bank cells at synthesis
     - 23,750
     - 24,252
   * - top cells of its own at synthesis (flip-flops)
     - 32,806 (8,444)
     - 39,180 (11,717)
   * - bank setup at global route, worst path
     - +29.7 ps (third pass)
     - +33.0 ps, an entry's tail register through the release pick to the
       hold-queue RAM's address

Gate-level simulation from a random start then failed two runs (``timeouts``
and ``random``) on a tracker change made in the same build, not on the
release path: see the run record "Records SRAM read path".
