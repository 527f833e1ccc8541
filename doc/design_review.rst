Design review
=============

The plan was reviewed before design work, apart from its writing and with
only the requirements and the plan in hand. Concrete cases were worked
through it, and only faults that a case could show were reported. A second set of cases
was raised later by reading the plan and the requirements. Each row gives
the failing case, its severity, the fix now in the specification or the
reason for none, and the test or run that covers it.

The first round also recomputed the bank area (SRAMs 2,905 um2, 21% of a
144 x 96 um core), the top outline (416 x 212 um of content in a
430 x 215 um die), the spine (1,283 horizontal tracks at 20 um for about
530 wires), the bank pin edge (2,000 M4 tracks for about 790 pins), the
cycle-6 path (about 790 ps with the SRAM's 218 ps and a 10% derate for a
typical-only view) and the IR drop (63 mW of SRAM power). These held.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a pending entry reserved for every descriptor, a bank whose 12
       entries all await an owner stops both streams for a link round trip
       or a whole time-out, and the rate falls well before that.
     - high
     - No reservation. A miss with no free entry leaves with verdict not
       resolved and sends no query. Only hold-queue slots are counted,
       each bank's at the crossbar.
     - test ``r1_full_pending_table`` in run ``test=pending_full``
   * - R2
     - An entry retires while its flow is still in flight: a descriptor
       that matched it at cycle 5 is appended to a free entry, or a later
       descriptor hits the directory and leaves ahead of a release.
     - high
     - An entry frees only when its last released descriptor has left the
       merge and nothing in the lookup pipeline can still be appended to
       it.
     - bank-pipeline model, test ``r2_retire_race`` in run ``test=order``
   * - R3
     - The bubble made for a waiting release frees an egress cycle while
       the bank's own output carries the other stream's lookup, so the
       release never leaves.
     - high
     - A bank with released descriptors waiting takes no new descriptor, so
       a release needs only an egress cycle, which a one-cycle bubble on
       its stream provides.
     - test ``r3_release_under_load`` in run ``test=release_load``
   * - R4
     - The single-port hold queue cannot append and release in one cycle,
       so a flow offered at half rate or more never drains its queue.
     - high
     - Release reads have priority and the bank takes no new descriptor
       while it has a release backlog, except for an append already in
       cycle 6, which takes the port first (L2).
     - test ``r4_full_rate_release`` in run ``test=workload``
   * - R5
     - An update costs two bank cycles where the requirement allows one
       write cycle, and a time-out costs the same though it writes nothing.
     - medium
     - Each pending entry keeps its fill way current, so a response writes
       without reading. A time-out costs no bank cycle. An install without
       a pending entry still reads its set, because only the read tells
       whether the flow is present.
     - test ``r5_update_cost`` in run ``test=races``
   * - R6
     - Kind, state and owner need 9 bits, and the verdict has 8.
     - medium
     - One joint code: 192 codes for the three kinds with owner and state,
       and three more.
     - test ``r6_verdict_codes`` in run ``test=basic``
   * - R7
     - A descriptor behind its stream's conflicted descriptor leaves at
       cycle 13.
     - medium
     - None in the structure: queues for each bank at each crossbar input
       would cost about 3,800 flip-flops. Such a descriptor counts as
       meeting a bank conflict.
     - test ``r7_head_of_line`` in run ``test=order``, and ``FIGURE
       pass_latency``, which counts only unconflicted descriptors
   * - R8
     - Scan flip-flops and clock gates are don't-use cells in the platform.
     - none
     - No change. The list steers synthesis and repair. The scan stage and
       the clock-gate wrapper place those cells themselves.
     - floorplan and scan check (``make check-floorplan``), scan shift
       simulation

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Stream 0 is blocked at the crossbar behind a descriptor for a busy
       bank, holding B of flow F. Stream 1 accepts C of flow F later, enters
       the idle bank first and opens F's entry, so C is released ahead of B.
     - high
     - The crossbar holds back a descriptor while the other stream holds an
       older descriptor for the same bank at any position.
     - test ``s1_blocked_stream_order`` in run ``test=order``
   * - S2
     - With every port registered, ``link_tx_ready`` is seen a cycle late,
       so a query is sent twice or lost, and an AHB read completes with old
       data or wait states on idle cycles.
     - high
     - ``link_tx_ready`` chooses hold or load of the output registers
       directly, and the AHB address-phase inputs feed the logic in front
       of the ``ahb_hreadyout`` register. Both keep their budgets.
     - test ``s2_registered_handshakes`` in run ``test=ahb``, and the
       link and AHB protocol checks of every run
   * - S3
     - An install ends entry 3 while its last retry runs, the entry is
       reused by flow G, and F's time-out then releases G's descriptors.
     - high
     - A time-out carries the generation and is ignored when it does not
       match. An install that ends an entry cancels its tracker record.
     - test ``s3_timeout_after_reuse`` in run ``test=races``, messages model
   * - S4
     - After a core reset, generations restart, and a response from before
       the reset closes the query of a new flow that reuses its index and
       generation, which then hangs.
     - high
     - The tracker compares the response's key with the query's.
     - test ``s4_response_before_reset`` in run ``test=resets``, messages
       model
   * - S5
     - An install ends an entry, and the owner response that arrives during
       the release writes the recorded way, which has moved, so the flow
       gets two directory entries.
     - high
     - A response or install marks the entry resolved. Later responses to
       it are stale, and an install reads the set first.
     - test ``s5_install_then_response`` in run ``test=races``,
       bank-pipeline model
   * - S6
     - After a core reset alone, an owner-table write or an install
       accepted during the clear is erased when the clear reaches it.
     - high
     - ``ins_ready`` stays low and owner-table accesses wait until the
       tables and directories are clear.
     - test ``s6_clear_after_reset`` in run ``test=resets``

Later findings
--------------

These came from the protocol models, the testbench and the first placed
runs, after the plan was fixed. Each changed the specification or the RTL,
or stands as a known weakness.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A response waiting at the bank's tracker port ends a later flow's use
       of a reused entry, because the bank checked the generation only for
       time-outs.
     - high
     - The bank checks the generation of responses too, and drops one for a
       free or ended entry.
     - messages model, trace ``model_response_reused_entry``
   * - L2
     - A cycle-6 append and a release read meet on the single-port hold
       queue, and the lookup pipeline cannot stall.
     - high
     - The append takes the port, and the release waits at most two cycles.
     - bank-pipeline model, trace ``model_append_release_port``
   * - L3
     - A response from before a core reset, for the same flow, entry and
       generation as a query opened since, cannot be told apart from that
       query's answer.
     - low
     - None in the format. The interface states the limit. The answer is
       about the same flow.
     - messages model, trace ``model_response_before_reset``
   * - L4
     - ``AGE_INTERVAL`` values 1 to 3 age like 4, because a visit takes a
       read and a write cycle and the scheduler spaces visits.
     - low
     - The interface states that such values act as 4.
     - test ``ageing_short_interval`` in run ``test=ageing``
   * - L5
     - In flat timing of the placed top, the banks' ``trk_ready`` reached the
       tracker's 64 records through the update decision (-139.7 ps).
     - medium
     - The tracker's update slot frees on the cycle after a transfer.
     - flat timing check
   * - L6
     - A bank releases at most one descriptor every five cycles, because its
       single release credit makes a round trip through the merge, and the
       bank takes no new descriptor meanwhile.
     - medium
     - Five release credits in each bank and a five-deep release queue for
       each bank in the merge, one for each cycle of the round trip. The
       entry just read takes its next head from the RAM output, so one list
       is read in back-to-back cycles. See the review of the release change
       below.
     - test ``r4_full_rate_release`` (figure ``release_rate``, at least 950
       held descriptors a thousand cycles), bank-pipeline model with a
       two-slot release queue

Release change review
---------------------

The change for L6 was reviewed before its RTL was committed, with only the
requirements, the specification and the change in hand. The review worked
ten cases through it cycle by cycle: a drain of 40 held descriptors with no
other traffic (one cycle per descriptor, against five before), two entries
drained back to back (no gap), an append around a release read, a stream
taken by lookups for 20 cycles and then freed (no gap on restart), streams
alternating, retirement during another entry's drain, a core reset during a
drain, the ``RELEASE_WAIT`` bubble with a five-deep queue, a list of one
descriptor, and the credit count over many cycles (it stays within 0 to 5).
These held. The rows below are what it showed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A drain still closes the bank: 40 held descriptors keep it from new
       descriptors for 45 cycles after the directory write with the stream
       free, and for about 40 x (``RELEASE_WAIT`` + 1) cycles with the
       stream full of lookups, so the required rate of one descriptor per cycle
       into a bank holds only outside drains.
     - medium
     - The specification states the drain as the one exception besides
       directory write cycles, with both figures. The bank's single output
       register carries lookups and releases together, so no release path
       can take more.
     - test ``r4_full_rate_release`` (free stream), test
       ``r3_release_under_load`` (full stream)
   * - C2
     - A backlog whose descriptors alternate between the two streams waits
       at the release queue's head while the head's stream is full, even
       with the other stream free.
     - low
     - None in the design, because an entry is one flow and its order must
       hold. The specification says that the rate holds while the stream of
       the bank's oldest outstanding release has room.
     - not tested
   * - C3
     - The path from the RAM output through the 8-bit compare, a 12-way pick
       and a 12:1 head mux to the RAM address was estimated at about 860 ps
       of the 1,000 ps period at SS.
     - medium
     - The other entries are picked from registers, and the compare only
       chooses between that pick and the entry just read.
     - bank timing at sign-off
   * - C4
     - The specification still described one credit, and its size section
       left out the 3,216 flip-flops of the deeper queues.
     - low
     - Both revised.
     - this document set

The review also noted, outside the change, that a stream whose hub queue
holds k descriptors at full parser rate gives its first free egress cycle
only after about k + 1 bubbles, since a bubble at the west edge first drains
the queue. That stands as a known weakness of the ``RELEASE_WAIT`` scheme.
