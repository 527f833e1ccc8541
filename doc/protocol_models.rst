Protocol models
===============

The pending entries, the tracker, the hold queues and the update races are
checked in two Murphi models, written before the bank's control RTL. The
first follows the messages between the bank, the tracker, the owner node and
the state engine. The second follows the bank pipeline cycle by cycle. Both
run with ``make model``, which builds each model with rumur, compiles it with
``cc -O2 -mcx16 -pthread``, runs it on 4 threads and fails when a model finds
an error or runs past 300 s. The verifiers and their logs are written to
``build/model``.

.. list-table:: ``make model`` at commit ``a06a57a``, with the release path of the
   one-per-cycle release in the pipeline model
   :header-rows: 1

   * - Model
     - File
     - States
     - Rules fired
     - Time (4 threads)
   * - messages
     - ``model/fss_messages.m``
     - 5,196,172
     - 50,966,668
     - 93 s
   * - bank pipeline
     - ``model/fss_bank_pipeline.m``
     - 7,628,401
     - 22,014,970
     - 143 s

Most of each run is the liveness pass, which rumur runs on one thread.

What the models check
---------------------

Both models check the same four properties:

- ownership: a flow never has two directory entries or two pending entries,
  and an entry is never ended by a message for another flow or for an
  earlier query,
- data: a released descriptor carries the verdict of the event that ended its
  entry, and the directory holds the later of two updates to a flow,
- order: every descriptor leaves exactly once, and the descriptors of a flow
  leave in acceptance order, held ones ahead of later ones,
- progress: from every reachable state, every open entry can still end and
  free, and every accepted descriptor can still leave (rumur ``liveness``,
  which gives fair delivery and time-out as a path that exists).

A message that arrives in a state for which the specification gives no
handling is an error. Set ``SPEC_LITERAL`` to ``true`` in either model to check
the rules exactly as the specification words them. With the default
``false``, the models carry the fixes listed under Findings.

Messages model
--------------

The bank handles each message in one step. It holds one pending entry with a
2-bit generation, shared by two flows, and a directory that records for each
flow whether it is present. The tracker keeps one record with a retry limit of
1. The cluster link carries up to two queries and two responses in any order,
may lose any message, and the owner node answers each copy of a retried query.
The state engine offers installs of either flow at any time. Ageing can evict
a flow from the directory at any time. A core reset of this node clears the
bank and the tracker, while the messages on the link and an install waiting at
the port survive it.

Sizes and cuts:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - flows
     - 2
   * - pending entries
     - 1
   * - generation
     - 2 bits
   * - retries
     - 1
   * - link slots
     - 2 queries, 2 responses
   * - held descriptors
     - 2 for each entry

With two pending entries the model ran past 300 s (more than 47 million
states), so it was cut to one. The cut leaves out a response or time-out that
names another entry while its own flow's entry is open. The tracker's key
compare covers that case, and the bank pipeline model keeps two entries. The
flow's owner and state are reduced to the kind of the event that ended the
entry, because the ownership check already rejects an answer meant for
another query. The core reset is modelled as a single step, with no message
accepted while it lasts.

Bank pipeline model
-------------------

Each rule is one clock cycle of the bank: the input register (cycle 5,
directory read and match against the registered entries), the decision stage
(cycle 6, tag compare with the write of that cycle forwarded, match against
the entry allocated in the cycle before, allocation), and the output register
(cycle 7). An update is reserved one cycle ahead with ``in_busy``, taken in the
next cycle, and written in the cycle after, when the input register is empty.
An install with no open entry goes down the pipeline: read, decision, then
write. A time-out takes no bank cycle. Every directory write moves the fill
way of each open entry to an invalid way, else the oldest. The release engine
reads one descriptor a cycle into the merge's release queue while a slot is
free (two slots in the model, which already lets a bank have several
releases out at once; five in the RTL, one for each credit), and ``in_busy``
stays high while released descriptors wait. In each cycle the model chooses
whether the egress stream has a free cycle for the queue's head, and a
descriptor from the lookup path always goes first. One entry a cycle frees,
when its queue is empty, the release queue is empty, and no descriptor of
its flow is in cycle 5 or 6.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - flows
     - 2, in one directory set
   * - directory ways
     - 2
   * - pending entries
     - 2
   * - descriptors
     - 4 in all
   * - installs
     - 2 in all
   * - generation
     - 2 bits

The tracker is reduced to at most one response or time-out for each opened
query, carrying the generation of that query. Stale messages are covered by
the messages model. The model leaves out the core reset, the second parser
stream and the crossbar, the ``slots_low`` back-pressure (four descriptors
cannot fill the hold queue), and the ``RELEASE_WAIT`` bubble, which the free
egress cycle stands in for. Writes to other directory sets cannot meet a
lookup of this set, so one set is enough.

Findings
--------

Every counterexample is kept as a testbench case in ``tests/cases``, under the
name given below. Each case gives the events in order and the outcome that the
design must show.

.. list-table::
   :header-rows: 1

   * - Case
     - Found
     - Kind
     - Fix taken in the model
   * - ``model_response_reused_entry``
     - A response for flow A waits at the bank's tracker port while an install
       ends A's entry, the entry frees and flow B opens it. The bank ignores
       responses only for resolved entries, so A's answer ends B's entry and
       writes B into the directory with A's owner.
     - specification fault
     - The bank compares ``trk_gen`` with the entry's generation for a
       response as it does for a time-out, and drops a response for a free
       entry or another generation.
   * - ``model_response_after_release``
     - The same response reaches the bank when the entry is free.
     - specification gap
     - As above.
   * - ``model_timeout_after_install``, ``model_timeout_after_release``
     - A time-out of the current generation reaches an entry that an install
       has already ended, or that has freed since.
     - specification gap
     - A time-out ends only an open, unresolved entry of its generation and is
       ignored otherwise.
   * - ``model_cancel_before_query``
     - An install ends an entry before the tracker has taken its query, so the
       cancel finds no tracker record.
     - specification gap
     - The bank withdraws a query that the tracker has not taken, and the
       tracker ignores a cancel that finds no record or another generation.
   * - ``model_generation_wrap_update``
     - A response waits at the bank's tracker port while installs end and
       reopen the entry until its generation comes round (16 openings with 4
       bits). It then ends another flow's entry.
     - specification fault
     - The bank takes a waiting tracker update ahead of an install.
   * - ``model_generation_wrap_link``
     - A response stays on the link while its entry is reopened until the
       generation comes round, and the same flow opens the entry again. Index,
       generation and key all match, so an answer to an earlier query ends the
       entry.
     - limit of the specification
     - The model assumes that the link delivers or drops a response before its
       index has opened 15 later queries (3 in the model). The interface
       specification must state this limit where it calls such responses
       stale.
   * - ``model_response_before_reset``
     - A response sent before a core reset arrives after it, when the same
       flow has opened the same entry with the restarted generation. The
       interface specification calls it stale, but the key compare cannot
       tell it apart.
     - specification fault
     - The response is accepted. It is the owner's answer for the same flow,
       so the verdict and the directory agree. The interface specification
       should say that a response sent before a core reset is stale unless its
       key, index and generation equal those of a query opened since. A
       strict rule would need a value that changes at each reset and that the
       owner echoes, which the response format does not carry.
   * - ``model_append_release_port``
     - In one cycle a descriptor is appended at cycle 6 and the release engine
       wants to read the single-port hold queue. Release reads have priority,
       but the lookup pipeline cannot stall.
     - specification fault
     - The append takes the port and the release read waits that cycle.
       Because ``in_busy`` stops new descriptors during a release backlog, the
       release waits at most two cycles.

   * - ``model_two_entries_free``
     - With a release queue of two slots in the merge, two drained entries
       wait for the same empty queue and free in one cycle, and an install
       read that matched the first at cycle 5 meets a free entry at cycle 6.
     - model fault
     - The model frees one entry a cycle, the lowest, as the bank's retire
       logic does.

The other six cases come from the pipeline model with one rule removed, and
show that each rule is needed. Without write forwarding
(``model_write_forwarding``), without the match against the entry allocated
in the cycle before (``model_previous_allocation``), without the install's own
match at cycle 6 (``model_install_meets_entry``) or without keeping the fill
way current (``model_fill_way_current``), a flow gets two directory entries or
two pending entries, or a write evicts a flow while a way is free. An entry
that frees before its last released descriptor has left the merge
(``model_release_leaves_merge``) lets a later descriptor overtake it.
``model_stale_match`` shows an append to a freed entry when both freeing
rules are removed. Either of the two is enough on its own: with only the
condition that no descriptor of the flow is in cycle 5 or 6 removed, the
model still passes, because a match on an entry retired in the cycle before
falls back to the directory result.

Decisions
---------

Where the specification is silent, the models take these choices, which the
bank RTL must follow:

- A generation counts the queries opened on an entry, so the first query after
  a core reset carries generation 1.
- The bank holds a query request in its entry until the tracker takes it.
- A response, a time-out or an install takes effect at the bank in the cycle
  in which the bank takes it. The directory write follows in the next cycle.
- An install that finds an entry the bank has already resolved writes the
  directory by reading its set first, and does not change the verdict that
  the entry releases.
- An install waiting at its port, and every message on the cluster link,
  survive a core reset of this node.
