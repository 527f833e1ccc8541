Flow state synchronizer specification
=====================================

The flow state synchronizer sits between the packet parser and the local
state engine of each node in a firewall cluster. A packet can reach a node
that does not own its flow. The block finds, for every descriptor, whether
this node owns the flow, whether the remote owner is already known, or
whether the cluster has to be asked, and holds the flow's descriptors while
the question is open. What is seen at the ports and registers is given in
the interface specification. This document gives the structure, the
pipeline, the clocking and the floorplan, and derives the main sizes.

The block is built on ASAP7 at 1.0 GHz as a top level, ``fss_top``, with one
hardened partition, the directory bank ``fss_bank``, placed four times as
``u_bank0`` to ``u_bank3``.

Structure
---------

Top level:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fss_ingress`` (two)
     - port register and skid buffer, hash, owner-table read (one
       128x64 copy for each stream, eight buckets a word), local or remote
       decision, hold-queue slot check, release bubble
   * - ``fss_crossbar``
     - 2x4 switch into the banks, oldest descriptor first for each bank,
       stream 0 on a tie
   * - ``fss_merge``
     - 4x2 switch to the egress streams, lookup path first, released
       descriptors in free cycles
   * - ``fss_install``
     - install port, hash, routing to the bank's install port
   * - ``fss_tracker``
     - 64 query records in one 64x256, link transmit and receive,
       time-out and retry
   * - ``fss_ahb``
     - AHB-Lite slave on ``hclk``, bridge to ``clk``, registers,
       owner-table access and counters

Bank:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fss_bank_lookup``
     - input register, directory read, 4-way tag compare, pending-entry
       match, decision
   * - ``fss_pending_cam``
     - ``PENDING_ENTRIES`` entries on the full key, with state, generation,
       queue head and tail, fill way and verdict
   * - ``fss_directory``
     - four 256x34 ways (signature 24, owner 4, state 2, age 4), write
       forwarding, initialization and ageing
   * - ``fss_hold_queue``
     - one 256x128 (handle, metadata, stream, next pointer), free-slot
       bitmap, one linked list for each pending entry, release engine
   * - ``fss_bank_out``
     - output select (lookup first, then release), query issue to the
       tracker

SRAMs, clock gates and synchronizers each sit behind a wrapper
(``fss_ram_*``, ``fss_clock_gate``, ``fss_sync``). The block has 23 SRAMs:
two 128x64, sixteen 256x34, four 256x128 and one 64x256.

Pipeline
--------

The fixed path, for a descriptor that is not held and meets no bank
conflict, takes 10 cycles. Cycle 0 is the acceptance cycle at the west
edge. The requirement allows 12, and the two spare cycles belong to
placement. No stage may be added to make up for a poor floorplan.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Work
   * - 0
     - west edge
     - handshake, port register
   * - 1
     - west region
     - hash
   * - 2
     - west region
     - owner-table read
   * - 3
     - west to hub
     - owner compare, bank select, crossing to the hub
   * - 4
     - hub
     - crossbar arbitration into the bank's input register
   * - 5
     - bank
     - directory read, match against the registered pending entries
   * - 6
     - bank
     - tag compare, match against the entry allocated the cycle before,
       decision, allocation
   * - 7
     - bank
     - verdict into the output register
   * - 8
     - hub
     - merge
   * - 9
     - hub to east
     - crossing to the east edge, egress register
   * - 10
     - east edge
     - ``egrN_valid`` high

Two timing risks shape the bank. The pending-entry match, including the
entry allocated in the cycle before, must close in one cycle, so cycle 5
compares the key against the registered entries and cycle 6 adds only the
104-bit compare against the one entry allocated at the end of cycle 5.
Each directory read feeds the 4-way tag compare within the cycle after the
SRAM edge (218 ps clock to output), so the four ways are read in parallel
and compared against the registered signature.

Flow control
------------

- A bank takes at most one operation per cycle. It raises ``in_busy`` one
  cycle ahead of each cycle in which its input register must stay empty:
  directory write cycles, ageing cycles, initialization and release
  backlog.
- No pending entry is reserved ahead of the decision. A miss that finds no
  free entry at cycle 6 leaves with verdict not resolved and sends no
  query. Order still holds, because a flow with a held descriptor always
  matches its pending entry.
- The crossbar keeps each stream in order, and holds back a descriptor
  while the other stream's ingress holds an older descriptor for the same
  bank at any position, so each bank sees its descriptors in acceptance
  order even while one stream is blocked. The oldest descriptor can always
  move, so this cannot deadlock.
- The crossbar holds back a descriptor for a bank that reports
  ``slots_low``, as for a busy bank, so only that bank's descriptors wait
  and each stream stays in order. The 40 slots cover every descriptor that
  can be between the crossbar and the hold queue.
- A pending entry wins over the directory. A descriptor whose key matches
  an open entry is appended to its queue, whatever the directory says. An
  entry frees only when its last released descriptor has left the merge
  and the bank's lookup pipeline holds nothing that could still be
  appended to it.
- Each pending entry records the way its flow would fill, and every
  directory write to its set keeps the record current, so a response
  writes without reading. A response or an install that ends an entry
  marks it resolved. A resolved entry takes no further response, and an
  install that finds it reads its set first, as an install without an
  entry does, so a flow never gets two directory entries.
- Responses and time-outs carry the generation of their query, and the
  bank ignores one whose entry is free, already ended or of another
  generation, so neither can end a later flow's use of the entry. An
  install that ends an entry cancels its record in the tracker, and
  withdraws the query if the tracker has not yet taken it. The tracker
  ignores a cancel that names no open record of that generation.
- The bank serves its tracker port, its install port and ageing in turn,
  one decision per cycle at most, so a waiting response is taken within
  three decisions. An entry would have to open 16 times in that wait for
  its generation to come round.
- The tracker compares a response's key with the key of its query as well
  as the generation, so a response from before a core reset cannot end a
  query that reuses its index and generation. A query write to the
  response's index between the record read and the decision makes the
  response stale, so the key and the generation always come from one
  record.
- A bank with released descriptors waiting takes no new descriptor. The
  lookup pipeline cannot stall, so an append from a descriptor already in
  cycle 6 takes the single-port hold-queue RAM ahead of a release read, and
  the release waits at most two cycles for it. The backlog then drains
  without competition, one descriptor per cycle while the stream of the
  bank's oldest outstanding release has room. A release needs only a free
  cycle on its egress stream, and the merge requests a one-cycle bubble on
  that stream's ``prsN_ready`` when it has waited more than
  ``RELEASE_WAIT`` cycles.
- A drain is the one exception to a bank's rate of one descriptor per cycle
  besides directory write cycles. A drain of n held descriptors closes the
  bank for about n + 5 cycles when its stream is free, and for about
  n x (``RELEASE_WAIT`` + 1) cycles when lookups fill the stream, because the
  bank's single output register carries lookups and releases together.
- After a core reset the bank clears its directory (256 cycles) and the
  ingress clears the owner tables (128 cycles). ``prsN_ready`` and
  ``ins_ready`` stay low, and owner-table accesses from the AHB slave wait,
  until both are clear.

Bank ports
----------

All bank inputs go to registers inside the bank, except ``rel_credit`` and
``qry_ready``, which feed small control logic, and all outputs come from
registers. The pins lie on the bank's east edge, which faces the hub.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronized in the top, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``in_valid``
     - in
     - 1
     - descriptor for the lookup pipeline
   * - ``in_desc``
     - in
     - 192
     - descriptor
   * - ``in_stream``
     - in
     - 1
     - parser stream that delivered it
   * - ``in_local``
     - in
     - 1
     - the bucket is local
   * - ``in_dest``
     - in
     - 4
     - bucket owner, the query's destination
   * - ``in_set``, ``in_sig``
     - in
     - 8, 24
     - directory set and signature from the hash
   * - ``in_busy``
     - out
     - 1
     - no descriptor may be sent in this cycle
   * - ``out_valid``
     - out
     - 1
     - descriptor leaving the bank
   * - ``out_data``
     - out
     - 200
     - ``{verdict, descriptor}``
   * - ``out_stream``
     - out
     - 1
     - its parser stream
   * - ``out_release``
     - out
     - 1
     - released descriptor, which the merge buffers
   * - ``rel_credit``
     - in
     - 1
     - one released descriptor of this bank has left the merge's release
       queue (one pulse each; the bank holds ``RELEASE_CREDITS`` = 5
       credits after reset)
   * - ``ins_valid``, ``ins_ready``
     - in, out
     - 1
     - install handshake
   * - ``ins_key``, ``ins_set``, ``ins_sig``, ``ins_owner``, ``ins_state``
     - in
     - 104, 8, 24, 4, 2
     - install
   * - ``trk_valid``, ``trk_ready``
     - in, out
     - 1
     - tracker update handshake
   * - ``trk_kind``
     - in
     - 1
     - 0 for a response, 1 for a time-out
   * - ``trk_entry``, ``trk_gen``, ``trk_owner``, ``trk_state``
     - in
     - 4, 4, 4, 2
     - pending entry, generation, and for a response the flow's owner and
       state
   * - ``qry_valid``, ``qry_ready``
     - out, in
     - 1
     - query request to the tracker
   * - ``qry_entry``, ``qry_gen``, ``qry_key``, ``qry_dest``
     - out
     - 4, 4, 104, 4
     - query
   * - ``cancel_valid``, ``cancel_entry``, ``cancel_gen``
     - out
     - 1, 4, 4
     - an install ended the entry, so the tracker drops its record
   * - ``age_interval``
     - in
     - 20
     - ageing interval from ``AGE_CFG``
   * - ``slots_low``
     - out
     - 1
     - fewer than 40 free hold-queue slots
   * - ``init_done``
     - out
     - 1
     - the directory is clear
   * - ``evt_local``, ``evt_known``, ``evt_held``, ``evt_unresolved``,
       ``evt_timeout``, ``evt_response``, ``evt_stale``
     - out
     - 1
     - one-cycle event pulses for the counters

A lookup-path descriptor always leaves in the cycle after its decision, and
the merge always takes it, since each stream puts at most one descriptor
into the banks in a cycle and the lookup pipeline never stalls. A released
descriptor is read only while the bank holds a credit, and the merge
returns one credit for each descriptor that leaves its release queue.

Implementation
--------------

Ingress and crossbar
~~~~~~~~~~~~~~~~~~~~

The port register samples the parser pins in every cycle, and a transfer is
taken one cycle later as the registered valid together with the previous
cycle's ready. The elastic buffer is a queue of six descriptors for each
stream at the hub, which is also the cycle-3 crossing register.
``prsN_ready`` comes from a credit count at the west edge, and the hub
returns a credit from a register one cycle after the crossbar takes a
descriptor. A stall decided at the hub therefore never has to cross the die
within one cycle, and six entries keep the full rate.

Each queue slot keeps a mask of the other stream's slots that hold older
descriptors, and a head is held while a masked slot is for the same bank.
The same mask settles a tie between the two heads in favour of stream 0.
Set and signature are hashed again at the hub from the key, so each stream's
crossing carries about 200 wires.

An owner-table access withholds both ``prsN_ready`` for three cycles. The
table word is read in the first free cycle, merged with the AHB data, and
written to both copies two cycles later.

Bank
~~~~

``in_busy`` high in a cycle means that the crossbar must not send in that
cycle. It is high during reset and the directory clear, one cycle ahead of
each internal slot, and while any ended entry has not yet retired.

The bank's update scheduler decides at most one update per cycle, in turn
among ageing, its tracker port and its install port. Counted from the
decision cycle d, a response or an install that matches an open entry
writes in slot d+2, which is one bank cycle. An install without an open
entry and an ageing step read in slot d+2 and write in slot d+4, and slot
d+3 can take a descriptor, which sees the write by forwarding. A time-out
uses no slot. Only a write that lands in a lookup's cycle 6 needs
forwarding, because every other write comes before the read or after the
decision.

Each pending entry copies its set's four ages when it opens and tracks
which way holds its signature, and every directory write to the set updates
both, so the fill way is always current. Queries leave in order of entry
number, and each open entry holds its request until the tracker takes it.
The release engine serves ended entries in order of entry number, and reads
only while the bank holds a credit. Each read takes one of the
``RELEASE_CREDITS`` = 5 credits, which covers the round trip from the read
to the credit's return: two cycles to the bank's output register, one into
the merge's queue, one to send, and one for the registered credit. Five
credits therefore let a bank read in every cycle. The head register of the
entry just read is written only at the end of the cycle after the read, so
in that cycle its new head is taken from the RAM output (the ``next``
field). The other entries are picked from registers, and the late compare
of ``next`` against the entry's tail only chooses between that pick and
the entry just read, which keeps the path from the RAM output to its
address short. A released descriptor leaves the bank two cycles after its
read. An entry retires when it has ended, its
queue is empty, every credit is back, its cancel has gone and the descriptor
in cycle 6 does not match it.

A new entry takes two hold-queue slots (its first descriptor and the spare
tail that the next append writes), and an append takes one, so that every
append is one RAM write. Slots come from a four-deep queue of spares
refilled from the free-slot bitmap. A miss that finds fewer than two spare
slots gets verdict not resolved.

Directory words are ``{signature[33:10], owner[9:6], state[5:4],
age[3:0]}``. Hold-queue words are ``{next[96:89], stream[88],
metadata[87:24], handle[23:0]}``, with bits 127:97 zero.

Hub and tracker
~~~~~~~~~~~~~~~

Released descriptors are served in turn for each stream. A wait counter for
each stream counts the cycles with a release waiting, and at
``RELEASE_WAIT`` it requests a one-cycle bubble and starts again, so bubbles
come every ``RELEASE_WAIT`` + 1 cycles while releases wait. A bubble reaches
the merge about ten cycles after its request, so a release sent while
requested bubbles are still due may be one of them and does not restart the
count. A release sent with none due found room on the stream, and the count
starts again, as it does when no release waits. The merge
keeps a five-deep release queue for each bank, and only its head is a
candidate, so a bank's releases leave in the order of its reads. It returns
a credit as a registered pulse for each descriptor sent, so a bank with a
backlog releases one descriptor per cycle while its stream has room. A
backlog whose descriptors alternate between the streams waits at the
queue's head while the head's stream is taken, because an entry is one flow
and its order must hold.

The tracker keeps key, destination and generation of each record in the
64x256, and open, generation, attempt, send request, expiry and a 4-bit tick
count in flip-flops. It does one RAM operation per cycle, a query write
first, then a send read, then a response read. In the cycle of a query
write or a response read, a waiting send read also goes ahead of the next
query write, so queries of several banks in consecutive cycles hold back a
send by one cycle at most, and a response is read in the two cycles after
a send's read that the link leaves free. A response takes three to
four cycles (read, key compare, decision). A response and a last time-out
that both wait for the update path to the banks take it in turn, and a
response to the time-out's own query goes first. The key compare is
registered and a response whose key differs is dropped at the decision too,
so the record RAM's output reaches only that register. A record's timer
starts one cycle after its ``link_tx`` transfer. The link transmits at most
one message every three cycles. The next record to send, the next expired
record to retry and the next one to end by time-out are each picked in turn,
starting after the record served last, so every record gets its turn when
more work is asked for than can be served. A retry needs no update path and
so never waits for a time-out.

AHB slave and registers
~~~~~~~~~~~~~~~~~~~~~~~

The bridge raises a new request only after the previous acknowledge has
fallen. The ``hclk`` side ends a waiting transfer with ERROR when it sees
the core domain in reset, and after a core reset the ``clk`` side waits for
the request to fall before it serves one, so a request raised before the
reset is never served. Each counter has an 8-bit pending count, and one
shared adder folds the pending counts into the 32-bit totals in turn, or
at once for a counter being read, so a read returns the current value.

Size
~~~~

At the first synthesis (commit ``f1d053e``) the bank has 23,750 cells (4,103 flip-flops) with
``PENDING_ENTRIES`` = 12, on plan. The top has 32,808 cells of its own
(8,444 flip-flops), against a first estimate of 17,000 that left out most of
the hub's storage. The tracker's 64 records with their timers and send and
expiry arbitration (about 9,000 cells), the two six-deep hub queues of 197
bits (about 6,500) and the merge's release buffers and egress registers
(about 4,000) take most of it. The top's planned size is therefore about
33,000 cells of its own, as measured, and its ceiling is twice that,
66,000 cells. The release queues that let a bank release one descriptor per
cycle (finding L6 of the design review) added 3,216 flip-flops in the
merge: at synthesis of commit ``8368ac6`` the top has 39,180 cells of its
own (11,717 flip-flops) and the bank 24,252. The outlines are bounded as well: the bank's die at most
13,900 um2 (a 50% outline of 141.3 x 96.1 um, with room for a few cells
more) and the top's at most 95,000 um2 (430.7 x 214.7 um).

The protocol models and what they found are described in the protocol
models document.

Clocks, resets and test
-----------------------

``clk`` drives everything but the AHB slave and its side of the bridge,
which run on ``hclk``. The bridge passes one transfer at a time with a
four-phase request and acknowledge through two-flop synchronizers, and the
address and data are held stable while the request is up. Each reset pin is
synchronized in its own domain by a two-flop synchronizer, and no register
has an asynchronous reset, because no ASAP7 scan flip-flop has one. The
core domain's reset status also crosses to ``hclk``, so that the slave can
end transfers with ERROR while the core domain is in reset.

Full scan uses SDFH flip-flops, swapped in after synthesis and stitched by
location: four chains in each bank and four in the top (three on ``clk``,
one on ``hclk``), so that no chain mixes clocks. Clock gates are ICG cells
in ``fss_clock_gate``, with the test enable driven by ``scan_en``. The
platform lists ``SDF*`` and ``ICG*`` as don't-use, which keeps synthesis and
repair from choosing them but does not stop the scan stage or the wrapper
from placing them, so the generated set-up keeps that list.

Floorplan
---------

Bank, first estimate: core about 144 x 96 um (3:2), 50% utilization counting
standard cells and macros over the core. All signal pins and the clock pin
lie on the east edge. The hold-queue RAM (16.7 x 84 um) stands along the
west edge, and the four directory ways (8.9 x 42 um each) along the north
and south edges in the west half, pins facing the lookup logic. The pending
entries and the lookup pipeline sit between the ways and the pin edge.
Signal routing uses M1 to M6, and the supply pins are the M6 straps.

Top, first estimate: die about 430 x 215 um (2:1)::

    north edge: cluster link (above the hub)
   +------+--------------+-------+--------------+------+
   |      |   u_bank0    |       |   u_bank1    |      |
   | west |   R0         |  hub  |   MY         | east |
   | prs  |  pins east ->|       |<- pins west  | egr  |
   | hash +--------------+       +--------------+ ins  |
   | own. |   spine: the two crossings           |      |
   | tbl  +--------------+       +--------------+      |
   |      |   u_bank2    |       |   u_bank3    |      |
   |      |   MX         |       |   R180       |      |
   +------+--------------+-------+--------------+------+
    south edge: AHB, clocks, resets, test (below the hub)

The four banks face a central hub column of about 80 um (70 um before the
release queues were added), which holds the
crossbar, the merge, the tracker and its 64x256 at the north end under the
link pins, and the AHB slave and registers at the south end. The west
region (about 38 um) holds the parser port registers, the hash and the two
owner tables. The east region (about 20 um) holds the egress and install
port registers. The spine between the bank rows carries the two die
crossings, about 400 wires west of the hub and 530 east of it, and is a
placement region for their repeaters, about 20 um high. Every other channel
is plain and at most 12 um wide.

Outline from the routed bank
----------------------------

The bank's final layout, its third full pass (run record "Bank third full
pass"), holds 6,871.7 um2 of standard cells, taps, tree and repair buffers and
SRAMs (30,499 instances, fill and decap left out) over a core of 139.104 x
93.960 um, 52.6% of it. At 50% the same content needs a core of 13,743 um2,
which at 3:2 is 143.6 x 95.7 um. On the bank's grid (core width a multiple of
0.432 um, die height 1.08 um plus a multiple of 2.16 um, 1.08 um core margin)
that is a core of 143.856 x 96.120 um (49.7%) and a die of 146.016 x
98.280 um. The top's outline follows from the same rule as its first
estimate: two 38 um edge regions, two banks, a 70 um hub and a 20 um spine
give a core of 438.048 x 216.81 um (a multiple of 0.432 um wide and of the
0.27 um row high) and a die of about 440.2 x 219.0 um. These are the outlines
of the RTL freeze. The present floorplans size the bank from its synthesized
netlist (die 141.696 x 96.120 um since the release queues, 141.264 um wide
before) and the top around it with an 80 um hub (441.558 x 214.650 um, or
94,780 um2); the second pass's layout (53.4% over the same core) had given a
die of 146.880 x 100.440 um.

Clock tree and power
--------------------

The ``clk`` root is at the die centre. The top's tree is balanced to the
banks' internal latency as their timing views give it, and the SRAMs hang on
the register tree rather than on a separate macro tree. The four bank clock
pins lie symmetrically about the centre.

The bank's grid is the M1 and M2 rails with M5 and M6 straps, and its supply
pins are the M6 straps. The top adds M7 straps, which join the banks' M6,
and an M8 and M9 mesh fed from flip-chip bumps on M9: 16 um pads, each
rail's bumps 50 um apart, the two rails staggered. The 3% static drop is
shared as 1.0% inside a bank and 2.0% at the top. SRAM power is taken at
2 mW for each 256x34, 3 mW for each 128x64 and 5 mW for each 256x128 or
64x256, 63 mW in all.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - cells
     - bank about 23,000, top about 33,000 of its own (first estimate
       17,000), about 125,000 in all; ceilings 66,000 at the top
   * - SRAMs
     - 2 x 128x64, 16 x 256x34, 4 x 256x128, 1 x 64x256
   * - timing
     - placed WNS at SS within 50 ps of the period, with scan flip-flops,
       clock gates, 5% OCV and 30 ps uncertainty, before the first full pass
   * - threshold voltage
     - LVT for flip-flops and the clock tree, SLVT at most 35% of cells
   * - IR drop
     - bank 1.0%, top 2.0%
   * - RC fit
     - on nets over 20 um, pre-route capacitance within 5% of extraction in
       total and within 15% on nine nets in ten, at both levels
   * - stage margins
     - each stage's WNS within its written margin of the sign-off WNS
