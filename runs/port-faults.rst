Four faults at the ports, and the top laid out again
====================================================

Four faults were found by driving the block's ports with legal input and
comparing the result with the requirements and the interface specification.
Each was mended at its cause in the top's RTL, and each has a test in the
testbench that fails on the RTL before the mend (commit ``3945cbc``) and
passes after it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Test (run)
   * - A stale answer with another flow's key ended a new pending entry
       (verdict ``8'h79``, no query sent)
     - The tracker read the record, and a query write to the same index
       before the decision gave the old key the new query's open flag and
       generation. A write to the response's index after its read now
       makes the response stale (commit ``ddc43b7``).
     - ``stale_answer_after_reset`` (``resets``),
       ``stale_answer_next_generation`` (``races``)
   * - Queries of higher-numbered records waited without bound for the link
     - The next send and the next expiry were the lowest-numbered record.
       Both picks now start after the record served last.
     - ``query_turn_among_retries`` (``timeouts``)
   * - One bank's full hold queue stopped both parser streams
     - The banks' ``slots_low`` were ORed into one signal that withheld
       ready on both streams. The crossbar now holds back only the heads
       bound for a bank that is low on slots.
     - ``low_bank_other_stream``, ``hold_queue_threshold``
       (``pending_full``)
   * - A drain behind full-rate lookups took about n x (``RELEASE_WAIT`` +
       11) cycles
     - The merge's wait counter restarted at each release. It now goes on
       while requested bubbles are still due, and restarts at a release
       sent with none due (commit ``e411ac6``).
     - ``release_drain_cadence``, ``release_drain_free_stream``,
       ``release_drain_load_ends`` (``release_load``)

The merge's first mend (commit ``ddc43b7``) kept the count going for 15
cycles after each bubble request. ``release_drain_load_ends`` failed on it:
with ``RELEASE_WAIT`` 2 and 12, ``prs0_ready`` was withheld in 29 and 8
cycles after the lookups had stopped, because each request fell inside the
last window. The count of bubbles still due replaced the window.

.. code-block:: text

   RTL before the mends (3945cbc), with the new tests:
     stale_answer_after_reset: left with response(owner 9 state 3) ... released after a response, but no query was sent
     query_turn_among_retries: the new flow's query was not sent within 180 cycles among the retries
     low_bank_other_stream:    stream 1 took only 664 of 4000
     release_drain_cadence:    66, 276, 660 and 1,236 cycles against bounds of 54, 174, 438 and 1,014
   Present RTL:
     RELEASE_WAIT 16: 24 releases behind full lookups took 430 cycles after the response (bound 438)
     drain of 24 on free streams: BUBBLES 173 before, 173 after
     RELEASE_WAIT 12: lookups stopped at 7221, backlog left at 7349, prs0_ready low in 0 cycles
     bench: 16 of 16 items passed

The bench's figures are as before: ``release_rate`` 1000, ``pair_rate``
2000, ``bank_rate`` 1000 and ``pass_latency`` 10.

The bank's query pick
---------------------

The bank's query register also takes the lowest-numbered waiting entry.
Commit ``ddc43b7`` made it take entries in turn as well, and commit
``5492769`` took that back. Port traffic built to keep the bank's lower
entries opening again (11 silent flows, a new miss every cycle, installs
timed at the load of each lower query, 0 to 36 flows in the other banks)
ran 528 times on both picks. The highest entry's query was loaded at most 14
cycles later with the fixed order and reached ``link_tx`` at most 3 cycles
later, because an ended entry comes back no sooner than 16 cycles after its
query was loaded while the register drains every 2 to 4 cycles, and the
tracker's send pick sets the order on the link. No port test tells the two
picks apart, the turn pointer left a mutant that no test can catch, and the
round-robin bank's views moved its clock tree path from 259.2 to 233.5 ps at
SS, which changed the top's bank targets. The bank's release pick serves a
backlog that cannot grow while it drains, since the bank then takes no new
descriptor, so it keeps its order too.

Layout
------

The machine's build folder was empty, so both levels were built from their
RTL at commit ``5492769`` (run ``port-faults``). The bank's RTL is release
1.1's. Its stages gave release 1.1's figures (run ``port-clock``) at every
stage, and its LEF and three Liberty views are byte for byte the committed
hand-off views less their generator line:

.. code-block:: text

   [22:17:36] placed WNS 82.1 ps, TNS 0.0 ps at the slow corner
   [22:19:11] 5_cts: WNS 32.6 ps, TNS 0.0 ps, hold 12.9 ps
   [22:22:13] 6_grt: WNS 48.2 ps, TNS 0.0 ps, hold 2.5 ps, slew 0
   [22:36:19] 6_route: WNS 67.9 ps, TNS 0.0 ps, hold 1.3 ps, slew 3
   [22:50:47] 6_final: WNS 65.2 ps, TNS 0.0 ps, hold 8.4 ps, slew 0

The top was started on those views while the bank was built, with make told
to take the four view files as current (``-o``), and ran on 12 threads. Its
synthesis, placement and tree stages were run again in a clone on 8 threads
and wrote the same bytes (``synth.v`` ``888ca572...``, ``4_place.odb``
``5be94017...``, ``5_cts.odb`` ``9569360f...``).

.. list-table::
   :header-rows: 1

   * - Top, WNS, TNS and hold (ps)
     - Release 1.1 (runs ``port-clock`` and ``slew-repair``)
     - This run
   * - cells at synthesis
     - 39,246
     - 39,901
   * - placement
     - +53.7
     - +33.4 (the AHB bridge's ``max_delay`` paths)
   * - tree
     - +30.5, 0, +8.2
     - -33.0, -1,843.9, +5.7
   * - global route, first reading
     - +1.8, 0, -7.8
     - -34.0, -2,367.8, -12.1
   * - registers' mean arrival after the port-register step
     - 452.6
     - 495.9

Every failing path at the tree and global-route stages starts at
``link_tx_ready`` and ends at the tracker's ``link_tx_data`` and
``staging_data`` registers, which the port's ready chooses to load or hold.
Their clock arrives about 74 ps before the port budget's reference register
at SS. The tree stage's hold repair also put two buffers (``hold24616``
ahead of the input buffer, ``hold24617`` after it) on the one branch that
feeds both ``tx_ready_previous``, which samples the port directly and needs
the hold delay, and the NOR that starts the load decision, which is on the
setup path: a reading of ``5_cts.odb`` on the placement estimate gives the
NOR's branch and ``tx_ready_previous/D`` the same driver
(``rebuffer22353``), and the two buffers add 103.5 ps at SS to the failing
path. A hold buffer for ``tx_ready_previous`` on a branch of its own would
leave the setup path without them. A trial that took the two buffers off
the tree database with ``remove_buffers`` left the timer reading -16,822 ps
and was stopped, so that remedy is untried. Because the first global route misses setup, the stage took its
repair branch, on the plain route, as in run ``port-clock``.

The global-route stage's setup repair on the plain route ended at -28.5 ps,
on ``u_tracker/staging_data``, and its hold repair then found 1,901
endpoints, the worst -49.3 ps at the records SRAM's write data
(``u_tracker/u_records_ram/u_ram/wd_in``). The repair took two hours on 12
threads, against 66 minutes for the same branch in run ``port-clock``, and
its resistance-aware route after the repair read better than that run's:

.. code-block:: text

   [00:45:49] 6_grt: WNS -12.2 ps, TNS -24.3 ps, hold -6.3 ps, hold TNS -241.8 ps, slew 194
   [01:20:18] 6_route: WNS -20.6 ps, TNS -209.8 ps, hold -17.6 ps, hold TNS -539.1 ps, slew 248

Release 1.1's detailed route read -19.1 ps, -187.1 ps and -19.9 ps (run
``slew-repair``), and its ECO and closing stages took that to +19.5 ps.
This run's ECO stage read worse than release 1.1's (-31.9 ps):

.. code-block:: text

   [02:07:39] 6_eco: WNS -60.2 ps, TNS -684.6 ps, hold 2.2 ps, hold TNS 0.0 ps, slew 147

Its closing stage ended at -1.6 ps (TNS -7.8 ps, hold +2.4 ps), and the
final stage read -2.0 ps, -11.7 ps and +2.4 ps. Sign-off's timing alone on
that layout read -0.7 ps on five endpoints, all from ``link_tx_ready`` into
``link_tx_data``: the same two hold buffers of the tree stage stand on them.

Sign-off of the bank
--------------------

``signoff run signoff/fss_bank.toml`` at commit ``5492769``, in the build
folder of this run, after ``make handoff-bank``:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... setup_slack_ns=0.06517 hold_slack_ns=0.00838 ... cell_area_um2=3914.9 power_mw=33.241
   SIGNOFF PASS fss_bank: 30 passed; not applicable: frozen, antenna, levels, faults

A first bank run in the same folder read the hand-off views of the
round-robin bank and failed only its rebuilt check. The figures were not
recorded in the sign-off table, which keeps release 1.1's rows until the
top is signed off as well.

The load ahead of the hold buffers (run ``hold-split``)
-------------------------------------------------------

Commit ``85ed42e`` lets the closing stage move a load that misses its setup
target behind a tree-stage hold buffer onto the nearest such buffer's input
net (physical design document, section "Closing, swap and port hold stages
(top)"). It was run on run ``port-faults``' ECO database. The stage moved the
tracker's load-decision NOR (``_08183_/B``) ahead of ``hold24617``, from
+6.8 to +78.0 ps of setup in its own reading, with hold from 56.9 to
18.5 ps. Its extraction then read -12.1 ps (TNS -12.1 ps, hold +1.5 ps) on
one path from the crossbar's ``read_slot`` into bank 0, which the swap
stage took to +1.5 ps; the slew stage needed two sessions (``DRT-1231`` in
the first), and the port hold stage swapped ``input19677`` to RVT. The final
stage read +1.4 ps, TNS 0 and hold +3.6 ps.

``signoff run signoff/fss_top.toml`` on that layout passed 29 checks and
failed only the rebuilt check, since the committed views were release
1.1's: setup +4.8 ps (``link_tx_ready`` into ``staging_data[38]``), hold
+4.8 ps (``scan_in[18]`` into ``u_ahb/u_counters/pending[119]/SI``), cell
area 9,518.3 um2, power 185.289 mW at TT, 39,901 cells at synthesis and
52,150 timed endpoints. The bank's sign-off at the same commit passed
(29 passed). The project's own checks on it:

- scan shift: passed at both levels; layout targets: passed (SLVT 18.9% at
  the top);
- flat timing: failed. Setup at SS read -10.5 ps at bank 1's
  ``u_lookup/r5_desc[118]``, from the crossbar's ``read_slot[0]`` through a
  ``BUFx2`` (``wire32960``) at 227 ps of slew on 39.4 fF, -8.1 ps at its
  ``r5_desc[115]``, -2.8 ps at bank 3's ``r5_desc[115]`` and -2.4 ps at bank
  1's ``r5_desc[169]/SI``; through the views the same paths read +6.5 and
  +7.1 ps, below their target of 10 ps plus the bank input margin, with
  every cell already SLVT. Hold in shift mode at FF read -2.4 ps from
  ``scan_in[18]`` into ``pending[119]/SI``, where sign-off read +4.8 ps:
  flat timing's port budgets count from a reference register among the
  banks' registers too, 7 ps earlier there;
- skew over all registers: 165.3 ps at SS and 105.9 ps at FF at the top
  (release 1.1: 126.2 and 93.6 ps), 71.0 and 48.8 ps in the bank;
- RC fit: totals within 5% at both levels, 72.1% of the top's nets within
  15%.

Because flat timing failed, this layout was not taken as the hand-off.

Stronger drivers and port hold (trial at commit ``078a22a``)
------------------------------------------------------------

Commit ``078a22a`` adds two steps to the closing stage: drivers with an
output slew over 60 ps on the worst path of an endpoint that the swaps
leave below its target get the strongest master of the same function and
flavour that improves the slack at the pin by 1 ps or more, and paths from
input ports below 8 ps of hold at FF get delay buffers. A trial in a clone
of the ``hold-split`` build, from the ECO database on, sized 14 drivers
(among them ``wire32960``, ``wire32961`` and ``wire32964``, from ``BUFx2``
to ``BUFx12f``) and put four hold buffers, one of them before
``pending[119]/SI``. The stage's extraction read +1.0 ps, TNS 0 and hold
+5.6 ps, and the swap stage left +1.0 ps (``staging_data[38]``) and
+5.6 ps. Inside the stage's own session the timer read -1,189.4 ps after
the sizing; a single ``replace_cell`` on the same database did not repeat
it, and the extraction that follows reads the written database, so that
reading is not taken as the stage's result, but its cause is not known.
The slew stage was running when the machine was replaced, and that build
folder was lost with it.

The figures of this section and the one before were read from those
builds' logs and reports, which did not survive the machine's replacement.

Rebuild on a new machine (commit ``078a22a``)
---------------------------------------------

The build folder was lost with the machine, so both levels were built again
from an empty folder at commit ``078a22a`` with ``make -j2 handoff
THREADS=8`` (run ``driver-sizing``). The bank wrote the committed hand-off
views byte for byte, with
the same stage figures as above, and ``signoff run signoff/fss_bank.toml``
in that folder gave SIGNOFF PASS (30 passed; setup +65.2 ps, hold +8.4 ps).
The top, on 8 threads where run ``port-faults`` ran on 12, read the same
figures at every stage that finished before this record was written:

.. code-block:: text

   [16:12:32] placed WNS 33.4 ps, TNS 0.0 ps at the slow corner
   [16:24:10] 5_cts: WNS -33.0 ps, TNS -1843.9 ps, hold 5.7 ps
   [16:31:45] 6_grt_initial: WNS -34.0 ps, TNS -2367.8 ps, hold -12.1 ps
   [19:01:53] 6_grt: WNS -12.2 ps, TNS -24.3 ps, hold -6.3 ps, slew 194
   [19:51:50] 6_route: WNS -20.6 ps, TNS -209.8 ps, hold -17.6 ps, slew 248

The global-route stage's repair branch took 2 hours 30 minutes of the
run. The build folder survived the machine's next start, and the later
stages ran from the detailed route on, again with run ``port-faults``' ECO
figures and the trial's closing figures:

.. code-block:: text

   [22:30:15] 6_eco: WNS -60.2 ps, TNS -684.6 ps, hold 2.2 ps, slew 147
   [23:09:28] 6_close: WNS 1.0 ps, TNS 0.0 ps, hold 5.6 ps, slew 14
   [23:11:32] 6_swap: WNS 1.0 ps, TNS 0.0 ps, hold 5.6 ps, slew 11
   [23:37:29] 6_final: WNS 0.8 ps, TNS 0.0 ps, hold 5.6 ps, slew 1

The port hold stage found no port path below +2 ps at FF. Sign-off of that
layout passed its timing (setup +1.0 ps, hold +5.6 ps) but failed the
electrical check on one pin: ``u_tracker/_09982_/B2`` at 329.4 ps against
320 ps, on a 42 um net from an ``INVx2``. The slew stage had read that pin at
311.4 ps on the closing stage's extraction and left it, and its routes of
the 466 nets around its six changed drivers moved the net. Flat timing
failed at -5.1 ps at SS in func mode, from ``scan_in[4]`` into bank 1's
``r5_desc[169]/SI``, where the banks' views read +58.6 ps: the ``BUFx16f``
at the port drives 174 um of wire to the bank's pin, which sees a 269 ps
edge, and the bank's input buffer behind it (``hold5950``) then takes 85 ps.
The closing stage's bank input margin gives that pin 50 ps, and its sizing
finds no stronger driver. Of the banks' 1,680 timed input pins, 663 had more
than 150 ps of slew and 14 of them lay within 100 ps of their setup limit in
the views. The same sign-off run also failed its levels check and counted
52.3 mW of power: the bank's sign-off had been started in its own folder two
seconds after the top's, so the top's run found that folder empty. A top
run therefore follows the bank's.

Slew stage in two rounds (run ``slew-rounds``, commit ``8c78a1b``)
------------------------------------------------------------------

Commit ``8c78a1b`` gives the slew stage a 16 ps margin below the kit's
limit on standard cells' pins, a ``BUFx12`` repeater halfway along each net
into a bank's input over 150 ps of slew on a path within 100 ps of its
setup limit in the views, and a second round on an extraction of the first
round's result, which mends pins still over the limit, with a ``BUFx16f``
repeater halfway on nets longer than 60 um (physical design guide, section
"Closing, swap and port hold stages (top)"). It ran on run
``driver-sizing``'s closed database, from the swap stage on. The first
round sized nine drivers stronger (``u_tracker/_08683_`` among them, from
``INVx2`` to ``INVx13``), put three buffers beside registers and 14 repeaters
on bank inputs (``u_bank1/scan_in[0]``, ``scan_in[2]``, ``scan_in[3]``,
``in_desc[191]``, seven of bank 2's ``in_desc`` and three of bank 3's), and
routed 1,294 nets again. Its extraction read one pin over the limit, at the
far end of a 146 um net along the die's lower edge
(``u_table/wire30749/A``, 321.7 ps), which the stage had read under 304 ps.
The second round put ``slew2_repeater_0`` halfway along it and routed 16
nets. A first pass of the same first round, before the second round was
written, gave the same figures and flat timing +2.0 ps.

.. code-block:: text

   [01:32:30] 6_slew_extract: WNS 1.8 ps, TNS 0.0 ps, hold 5.6 ps, slew 1
   [01:33:54] 1 pins over 320.0 ps of slew
   [01:34:02] slew: u_table/wire30750 drives its 1 loads, 146.6 um away, through slew2_repeater_0 at (110.1, 3.0)
   [01:53:23] 6_final: WNS 1.8 ps, TNS 0.0 ps, hold 5.6 ps, slew 0

(The first line is printed by the extraction as ``6_final``, since it
extracts ``final.odb``; it is named here by its log.)

Sign-off of this layout, at commit ``8c78a1b``, after ``make
handoff-update-top`` and with the bank's run of the same build folder
finished first:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=9525.4 ... power_mw=185.32 ... setup_slack_ns=0.001994 hold_slack_ns=0.005634 timed_endpoints=52150
   SIGNOFF PASS fss_top: 30 passed; not applicable: frozen, antenna, faults, record

The bank's run in that folder gave SIGNOFF PASS (29 passed, with the record
written). The project's own checks on this layout:

- flat timing: passed. Setup at SS +2.0 ps (``link_tx_ready`` into
  ``u_tracker/staging_data[38]``), hold at FF +4.0 ps (bank 0's
  ``u_out/out_data[15]`` into the merge's queue); shift mode +788.1 ps and
  +6.7 ps;
- scan shift: 20 chains of the top shift end to end (28,161 flops);
- layout targets: passed (SLVT 18.9% of 61,159 cells);
- stage margins: passed at the top; the detailed route lies 22.6 ps below
  sign-off (margin 30 ps), the global route 14.2 ps (margin 45 ps), the tree
  35.0 ps (margin 50 ps);
- skew over all registers: failed, 166.1 ps at SS and 104.7 ps at FF
  (release 1.1: 126.2 and 93.6 ps);
- RC fit: totals within 0.2% at global route, 71.9% of nets within 15% at
  SS (71.7% at FF), against 90%.

On the bank, in the same build folder: scan shift and layout targets
passed, every stage lay within its margin, the skew over all registers read
71.0 ps at SS and 48.8 ps at FF, and 67.8% of nets lay within 15% of the
extraction at global route, as at release 1.1. The skew and the RC fit's
per-net share stay open at both levels.

Not run
-------

- The protocol models, whose message model decides a response in one step
  and so has no place for the tracker's read and decision apart.
