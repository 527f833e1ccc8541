Interface of the flow state synchronizer
=========================================

The flow state synchronizer (``fss_top``) takes packet descriptors from the
parser on two streams, decides for each one whether this node owns its flow,
already knows the remote owner, or must ask the cluster, and passes every
descriptor to the local state engine with a verdict. This page gives what you
see at the ports and registers, in enough detail to verify the block from it.

All times are in cycles of ``clk`` (1.0 GHz) unless they name ``hclk``
(250 MHz, asynchronous to ``clk``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``prs0_valid``, ``prs1_valid``
     - in
     - 1
     - clk
     - parser stream valid
   * - ``prs0_desc``, ``prs1_desc``
     - in
     - 192
     - clk
     - descriptor
   * - ``prs0_ready``, ``prs1_ready``
     - out
     - 1
     - clk
     - parser stream ready
   * - ``egr0_valid``, ``egr1_valid``
     - out
     - 1
     - clk
     - egress valid (no ready)
   * - ``egr0_data``, ``egr1_data``
     - out
     - 200
     - clk
     - ``{verdict[7:0], descriptor[191:0]}``
   * - ``ins_valid``
     - in
     - 1
     - clk
     - install valid
   * - ``ins_data``
     - in
     - 128
     - clk
     - install message
   * - ``ins_ready``
     - out
     - 1
     - clk
     - install ready
   * - ``link_tx_valid``
     - out
     - 1
     - clk
     - query valid
   * - ``link_tx_data``
     - out
     - 128
     - clk
     - query message
   * - ``link_tx_ready``
     - in
     - 1
     - clk
     - query ready
   * - ``link_rx_valid``
     - in
     - 1
     - clk
     - response valid
   * - ``link_rx_data``
     - in
     - 128
     - clk
     - response message
   * - ``link_rx_ready``
     - out
     - 1
     - clk
     - response ready
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - scan chains (16 in the banks, 3 on ``clk`` and 1 on ``hclk`` in the top)

Every data input goes straight to a register and every data output comes
from a register. Two paths are exceptions, because their protocols need
them: ``link_tx_ready`` selects directly whether the ``link_tx`` output
registers hold or load, and the AHB address-phase inputs feed the logic
in front of the ``ahb_hreadyout`` register.

Streams
-------

All streams use one handshake: a transfer takes place at a rising edge of
``clk`` at which both valid and ready are high. A sender keeps valid high
and the data unchanged until the transfer. The block's ready outputs are
registers and can fall while valid is high and no transfer has taken place.
The block keeps ``link_tx_valid`` high and ``link_tx_data`` unchanged until
the transfer, except when the core domain is reset.

The cycle in which a descriptor transfers on ``prsN`` is its acceptance
cycle. Descriptors are accepted in order of acceptance cycle, and stream 0
is taken as the earlier of two accepted in one cycle.

Egress streams have no ready. The state engine must take a descriptor in
every cycle in which ``egrN_valid`` is high. Each descriptor leaves exactly
once, on the egress stream with the number of the parser stream that
delivered it, with its 192 descriptor bits unchanged.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - source address
   * - 63:32
     - destination address
   * - 79:64
     - source port
   * - 95:80
     - destination port
   * - 103:96
     - protocol
   * - 127:104
     - buffer handle
   * - 191:128
     - metadata

Bits 103:0 form the flow key. The block treats the key as one opaque
value, and two descriptors belong to one flow exactly when their keys are
equal. Handle and metadata are carried and never read.

Hash
----

A fixed XOR matrix maps the key ``k`` to a 34-bit hash ``h``::

   h = k[33:0]
     ^ {k[56:34], k[67:57]}      (k[67:34] rotated left by 11)
     ^ {k[78:68], k[101:79]}     (k[101:68] rotated left by 23)
     ^ {32'b0, k[103:102]}

.. list-table::
   :header-rows: 1

   * - Hash bits
     - Use
   * - 1:0
     - bank (0 to 3)
   * - 9:2
     - directory set (0 to 255)
   * - 33:10
     - signature, stored in the directory
   * - 9:0
     - owner-table bucket ``{set, bank}``

Two flows with equal set, bank and signature share one directory entry.
This aliasing is part of the design and is not reported.

Decision and verdict
--------------------

Each descriptor leaves on egress with one of six verdict kinds. The first
matching row below decides it.

.. list-table::
   :header-rows: 1

   * - Condition
     - Result
   * - the flow has an open pending entry in its bank
     - held, and released later in arrival order
   * - the bucket is local (below)
     - verdict local, not held
   * - the directory holds an entry with the flow's set and signature
     - verdict remote known, with the entry's state and owner
   * - the bank has a free pending entry
     - a pending entry opens, the descriptor is held, a query is sent
   * - otherwise
     - verdict not resolved, not held, no query

A bucket is local when its owner-table entry is not valid, or when its
owner field equals ``NODE_ID``. A held descriptor leaves with the verdict of
the event that ended its pending entry: released after a response, released
after an install, or released after time-out.

The verdict is ``egrN_data[199:192]``:

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
     - Fields
   * - ``8'b00ss_oooo``
     - remote known
     - state ``s``, owner ``o``
   * - ``8'b01ss_oooo``
     - released after a response
     - state ``s``, owner ``o``
   * - ``8'b10ss_oooo``
     - released after an install
     - state ``s``, owner ``o``
   * - ``8'hC0``
     - local
     -
   * - ``8'hC1``
     - released after time-out
     -
   * - ``8'hC2``
     - not resolved (no free pending entry)
     -

Codes ``8'hC3`` to ``8'hFF`` are never sent.

Latency and order
-----------------

A descriptor that is not held leaves with ``egrN_valid`` high exactly 10
cycles after its acceptance cycle when it meets no bank conflict, and never
later than 12 cycles then. It meets a bank conflict when, at the crossbar,
its bank is busy, another descriptor enters its bank in that cycle, or it
waits behind a descriptor that meets one (its own stream's earlier
descriptor, or an older descriptor of the other stream for the same bank).
A bank is busy in its directory write cycles, its ageing cycles, its
initialization after reset, while it has released descriptors waiting to
leave, and while it has fewer than 40 free hold-queue slots.

Every bank takes descriptors in acceptance order. Descriptors of one flow
therefore leave in acceptance order. This holds across the two egress
streams: a descriptor leaves in a later cycle than every earlier descriptor
of its flow, except that two descriptors of one flow accepted in one cycle
may leave in one cycle, stream 0's not after stream 1's. Held descriptors
leave ahead of every later descriptor of their flow.

The order of descriptors of different flows on egress is free.

Throughput
----------

With no updates, no ageing and no held descriptors, the block accepts two
descriptors in every cycle when the two streams' descriptors go to different
banks, and one descriptor per cycle into any one bank. Each directory write
cycle, ageing cycle and cycle of release backlog takes one cycle of the
bank's input. A response, a time-out and an install that matches an open
pending entry each cost the bank one cycle or none (a time-out). An install
of a flow without an open pending entry costs two cycles, a read and a
write, because only the read tells whether the flow is already present.

Pending entries and hold queues
-------------------------------

Each bank has ``PENDING_ENTRIES`` (12) pending entries and a hold queue of
256 descriptors. A pending entry opens on a miss, holds the flow's key, and
queues every descriptor of the flow that arrives until it ends. It ends at
the first of: a matching response, an install of its flow, or time-out
after the last retry. It then releases its descriptors, up to one per
cycle, and is free again once the last of them has left the bank. Until
the entry is free again, later descriptors of its flow are appended and
leave with its verdict.

A descriptor for a bank with fewer than 40 free hold-queue slots waits
inside the block, with the descriptors behind it on its stream, until the
bank has 40 again, and its stream's ``prsN_ready`` falls once the wait
reaches the port. The other stream's descriptors for other banks go on at
full rate, unless an older descriptor for their bank waits. A held descriptor takes one slot and
each open pending entry one more, so a bank holds at least 200 descriptors
before it takes no more. An accepted descriptor is never dropped.

A released descriptor waits for a free cycle on its egress stream, because
descriptors from the lookup path go first. While released descriptors wait
for their stream, its ``prsN_ready`` is withheld for one cycle in every
``RELEASE_WAIT`` + 1, and each such cycle frees an egress cycle later. The
bank with released descriptors waiting takes no new descriptor.

Cluster link
------------

Query, sent on ``link_tx_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - flow key
   * - 109:104
     - query index, ``16 * bank + pending entry``
   * - 113:110
     - generation
   * - 117:114
     - destination node (the bucket's owner)
   * - 121:118
     - source node (``NODE_ID``)
   * - 125:122
     - attempt (0 for the first send, ``n`` for retry ``n``)
   * - 127:126
     - type, ``2'b01``

Response, received on ``link_rx_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - flow key
   * - 109:104
     - query index
   * - 113:110
     - generation
   * - 117:114
     - owner node of the flow
   * - 119:118
     - flow state
   * - 125:120
     - ignored
   * - 127:126
     - type, ``2'b10``

Each pending entry has a 4-bit generation, which is 0 after a core reset
and goes up by one as each query opens on the entry, so the first query
after a reset carries generation 1. A query is sent once when its entry
opens, and again with the same index and generation and the next attempt
number each time it times out, up to ``RETRIES`` retries. An attempt times
out between ``(TICKS - 1) * TICK`` and ``TICKS * TICK + 8`` cycles after its
transfer on ``link_tx``. After the last retry times out, the entry ends by
time-out. Its descriptors are released with verdict ``8'hC1`` and the
directory is not written. ``TICKS = 0`` turns time-outs off. A query
already on ``link_tx``, or the one queued behind it, may still be sent once
after its entry has ended. It is not retried, and a response to it is
stale.

A response is accepted only when its type is ``2'b10``, its index names an
open pending entry that no response, install or time-out has ended, and both
its generation and its key equal the query's. An accepted response writes
the flow into the directory with the response's owner and state and ends the
pending entry. Every other response with type ``2'b10`` is dropped and
counted as stale, and a message with another type is dropped and counted
as malformed. A duplicate response to a retried query is therefore stale,
and so is a response that arrives after the time-out of its query. A
response that arrives before its query's first transfer on ``link_tx`` may
be accepted or dropped as stale.

Index, generation and key together name a query, and the block keeps no
other record of it. Two limits follow:

- A response sent before a core reset is stale unless a query opened since
  the reset has the same index, generation and key. That query asks about
  the same flow, so the response may be taken as its answer.
- A response must arrive before its index has opened 15 further queries.
  An older one that meets a query of the same flow with the same
  generation is taken as that query's answer.

A time-out ends only an open entry that nothing else has ended, and only
when its generation is the entry's. Any other time-out is ignored.

Install
-------

``ins_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 103:0
     - flow key
   * - 107:104
     - owner node
   * - 109:108
     - flow state
   * - 127:110
     - ignored

An install writes the flow into the directory with its owner and state. If
the flow has an open pending entry that no response has ended, the install
ends it, the held descriptors are released with verdict released after an
install, and the query is cancelled, so that a later response to it is
stale. If the flow's entry is already in the directory it is overwritten.

Directory
---------

Each bank's directory has 256 sets of 4 ways. An entry holds signature,
owner, state and an age from 1 to 15. Age 0 marks a free way. A written
entry gets age 15. When a flow is written and has no entry in its set, the
lowest-numbered free way is taken, else the way with the lowest age
(lowest-numbered on a tie), whose flow is evicted. The directory holds at
most one entry for a flow.

Ageing, when ``AGE_INTERVAL`` is not 0, visits one set every
``AGE_INTERVAL`` cycles in set order and lowers the age of each used way by
one, freeing ways that reach 0. A lookup hit does not refresh the age. Each
visit takes a read and a write cycle of the bank, and visits are at least
four cycles apart, so values from 1 to 3 act as 4.

Where requests meet
-------------------

A bank takes one install and one tracker update at a time, in turn with its
ageing visits; the four banks share one install queue and the tracker's one
update slot, and a bank's query or a waiting send goes ahead of a response's
read of the tracker's record. So an update waits for those ahead of it. With nothing
else waiting, a response writes its bank's directory 8 cycles after its
transfer on ``link_rx``, and an install 5 cycles after its transfer on
``ins``, or 7 when it adds a new flow; an ageing visit under way adds up to
3 cycles. Each update that goes first adds to this: in the same bank, an
ageing visit up to 4 cycles, an install up to 5, a response 2, a time-out or
a stale response 1; an install ahead of it in the install queue, or an
update ahead of a response in the update slot, the time until its own bank
takes it, up to 11 cycles; a response ahead of it on ``link_rx`` 4 cycles;
and each cycle in which a bank's query or a send holds back a response's
read 1 cycle.
A response and a last time-out that are both ready take the update slot in
turn, so a response can wait for one time-out, and so can the response ahead
of it. A response to the time-out's own query goes first. Under any load an
install writes the directory within 44 cycles of its transfer, and a
response within 58 cycles of its transfer and the cycles in which queries
and sends held back its read and that of the response ahead of it.

A last time-out ends its entry within 24 cycles of its window while the
update slot is free, and within 32 cycles when it finds the slot taken,
because it then waits for the update in the slot and for at most one
response. Expired queries end by time-out one at a time, in order of query
index from the one after the last that ended, and each expired query ahead
of it in that order that ends first, by its time-out or by a response, adds
up to 20 cycles. A retry never waits for a time-out. Queries and responses
hold back a query's read for sending by one cycle at most. A due retry
waits at most 8 cycles with room on the link before it is presented on
``link_tx``, not counting the two cycles after each transfer, in which the
link carries no new message, or the three cycles of a read for a query whose
entry ends before it is presented. An entry is free within
16 cycles after its last descriptor leaves, and a descriptor that is not
held is decided 4 cycles before it leaves.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - both streams into one bank in one cycle
     - stream 0's descriptor enters first, the other in the next free cycle
       and with a bank conflict
   * - a response and an install for one flow
     - whichever the bank handles first ends the pending entry and gives the
       released verdict. A response that comes second is stale and writes
       nothing. An install that comes second overwrites the flow's entry. The
       directory ends with exactly one entry for the flow
   * - an install while a descriptor of its flow is in the lookup pipeline
     - the descriptor either sees the installed entry (remote known) or is
       held by a pending entry that the install then ends. The directory
       holds exactly one entry for the flow
   * - two installs of one flow
     - the later one stands
   * - a time-out against a late response
     - whichever the tracker handles first ends the entry. A response after
       the time-out is stale
   * - an owner-table write against lookups
     - a descriptor accepted before the write's address phase uses the old
       entry, one accepted after its data phase ends uses the new entry, one
       in between may use either
   * - a counter read against an increment
     - the read returns the count at one cycle within the transfer. Events in
       the 16 cycles before it may or may not be included
   * - a counter write against an increment
     - the counter is cleared. An event in the cycle of the clear may be lost
   * - an install or an ageing step on a set being looked up
     - a lookup that completes after the write sees the written entry

Registers
---------

The AHB-Lite slave has one 4 KB window at offset 0 (``haddr[11:0]``, higher
bits ignored). Every transfer is a 32-bit word (``hsize = 2``) at a word
address. Any other size, or an address with ``haddr[1:0]`` not 0, ends with
an ERROR response. ``hburst`` and ``hprot`` are ignored. Offsets that no
row names read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x46535301``
     - block identifier and version
   * - ``0x004``
     - ``NODE_ID``
     - RW
     - 0
     - [3:0] this node's identifier
   * - ``0x008``
     - ``TRACKER_CFG``
     - RW
     - ``0x00240100``
     - [15:0] ``TICK`` in cycles (0 counts as 1), [19:16] ``TICKS``,
       [22:20] ``RETRIES``
   * - ``0x00C``
     - ``AGE_CFG``
     - RW
     - 0
     - [19:0] ``AGE_INTERVAL`` in cycles, 0 for no ageing
   * - ``0x010``
     - ``RELEASE_CFG``
     - RW
     - 16
     - [7:0] ``RELEASE_WAIT`` in cycles
   * - ``0x014``
     - ``STATUS``
     - RO
     - 0
     - [0] owner tables and directories are clear and the block accepts
       traffic
   * - ``0x040`` to ``0x07C``
     - counters
     - RW
     - 0
     - 32-bit event counts, below; a write of any value clears one
   * - ``0x400`` to ``0x7FC``
     - owner table
     - RW
     - 0
     - four buckets a word, below

Unused bits of the RW registers read as 0. Configuration changes take effect
within 8 cycles of the write's completion. A query carries the ``NODE_ID``
of the cycle in which it is prepared, so the query on ``link_tx`` and the
one queued behind it keep the old value. Change ``TRACKER_CFG`` and
``AGE_CFG`` only while no query is open and the directory holds nothing you
rely on, because the block does not say which attempt or set uses which
value.

Owner table: the word at ``0x400 + 4 * w`` holds buckets ``4w`` to
``4w + 3``, bucket ``4w + j`` in bits ``[8j + 7 : 8j]``. Each byte holds
[7] valid, [6:4] kept but unused, [3:0] the bucket's owner node. A write
goes to both streams' copies of the table. A read returns stream 0's copy.

Counters, at ``0x040 + 4 * i``:

.. list-table::
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - ``ACCEPTED0``
     - transfers on ``prs0``
   * - 1
     - ``ACCEPTED1``
     - transfers on ``prs1``
   * - 2
     - ``EGRESS0``
     - cycles with ``egr0_valid`` high
   * - 3
     - ``EGRESS1``
     - cycles with ``egr1_valid`` high
   * - 4
     - ``LOCAL``
     - descriptors sent with verdict local
   * - 5
     - ``KNOWN``
     - descriptors sent with verdict remote known
   * - 6
     - ``HELD``
     - descriptors held, including the one that opens an entry
   * - 7
     - ``UNRESOLVED``
     - descriptors sent with verdict not resolved
   * - 8
     - ``QUERIES``
     - transfers on ``link_tx`` with attempt 0
   * - 9
     - ``RETRIES``
     - transfers on ``link_tx`` with attempt above 0
   * - 10
     - ``TIMEOUTS``
     - pending entries ended by time-out
   * - 11
     - ``RESPONSES``
     - responses accepted
   * - 12
     - ``STALE``
     - responses dropped as stale
   * - 13
     - ``MALFORMED``
     - messages on ``link_rx`` with a type other than ``2'b10``
   * - 14
     - ``INSTALLS``
     - transfers on ``ins``
   * - 15
     - ``BUBBLES``
     - cycles in which ``prs0_ready`` or ``prs1_ready`` was withheld for a
       waiting release, counted once for each stream

Counters wrap at 2^32. An event is counted within 16 cycles, so a read that
starts 16 or more cycles after the last event sees it.

AHB transfers
-------------

The slave samples a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY
response. Every NONSEQ or SEQ transfer is carried to the core domain, which
holds the registers, and takes wait states (typically 4 to 6 ``hclk``
cycles) until the core domain has completed it. ``ahb_hresp`` is OKAY,
except for a wrong size or alignment, and for a transfer that finds the core
domain in reset, which each end with a two-cycle ERROR response and have no
effect. An owner-table access made while the tables are being cleared after
a core reset waits until they are clear. ``hclk`` may stop between
transfers while no reset is held.

Resets
------

Both resets are asserted asynchronously at the pin and synchronized in their
own domain, because no scan flip-flop of the kit has an asynchronous reset.
Their effect begins within 3 cycles of the pin's fall in the domain's own
clock and ends within 3 cycles of its rise.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles, and 4 ``hclk`` cycles
     - the whole core domain: registers to their reset values, counters,
       pending entries with their held descriptors, open queries, owner
       tables and directories
   * - ``hresetn``
     - 4 ``hclk`` cycles, and 16 ``clk`` cycles
     - the AHB slave and its side of the bridge

The minimum lengths let each side of the bridge see the other's reset and
return the handshake between them to idle.

Core reset alone (``rst_n`` low, ``hresetn`` high):

- Held descriptors and open queries are discarded without leaving.
  ``prsN_ready``, ``ins_ready`` and ``link_rx_ready`` are low and
  ``egrN_valid`` and ``link_tx_valid`` are low from 3 cycles after ``rst_n``
  falls. A query on ``link_tx`` that has not transferred is withdrawn.
- After the reset ends, the block clears both owner tables (128 cycles) and
  every directory (256 cycles). ``prsN_ready`` and ``ins_ready`` stay low
  until both are clear, which is within 300 cycles of the end of the reset,
  and ``STATUS[0]`` then reads 1. ``link_rx_ready`` rises within 8 cycles of
  the end of the reset.
- The AHB slave keeps working. A transfer that waits for the core domain
  when it enters reset, or that starts while the core domain is in reset or
  within 4 ``hclk`` cycles of its end, may end with ERROR and then has no
  effect. Later register accesses work at once, and owner-table accesses
  wait until the tables are clear.

AHB reset alone (``hresetn`` low, ``rst_n`` high):

- ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY while the slave is in
  reset. A transfer in progress is abandoned. If it had already reached the
  core domain, a write may still take effect, with the data that was on
  ``ahb_hwdata`` in the cycles before the reset took hold.
- Registers, counters, the tables and all traffic in the core domain go on
  unchanged.

Both resets together clear everything, in either order of release.

Test controls
-------------

``test_mode`` and ``scan_en`` must be low in functional use. With
``scan_en`` high every register shifts on its chain and the clock gates are
open. ``scan_out`` carries each chain's last register.
