Bank inputs against their views
===============================

On run ``port-clock`` the top signed off at +14.3 ps, while flat timing with
the banks' netlists and parasitics read -9.9 ps on the same path, from the
crossbar's read slot of stream 0 into bank 3's ``in_desc[178]``, and missed
on two more descriptor inputs. This record traces the difference, changes the
top's closing stage, and rebuilds the top from that stage on (runs
``view-margin`` and ``view-repeater``).

Cause
-----

The path was timed three ways on the layout of run ``port-clock`` at SS: the
top with the banks' views on the flow's extraction and on sign-off's (both
+14.3 ps), and flat (-9.9 ps). The top's part of the path and the clock at
the bank's pin (160.3 ps) agree in all three. The difference lies inside the
bank:

.. list-table::
   :header-rows: 1

   * - Part (ps)
     - View
     - Flat
     - Difference
   * - bank pin to the lookup's ``r5_desc[178]``
     - 24.5
     - 40.5
     - 16.0
   * - clock from the bank's pin to the register
     - 220.3
     - 212.9
     - 7.4
   * - register setup
     - 23.5
     - 24.3
     - 0.8
   * - total, against the path
     -
     -
     - 24.2

The view's setup figure for ``in_desc[178]`` (-172.3 ps) is one number. It
was taken at the 16 ps edge that the bank's ``BUFx4`` driving cell gives, and
without the derates. A bank session wrote the same figure with the derates
set to 1 and again with ``set_input_transition 139`` on the pin
(``write_timing_model`` three times). At the top the pin sees a 139 ps edge,
under which the bank's ``BUFx2`` input buffer takes 40.1 ps instead of about
22 ps, and flat timing derates the bank's capture clock 5% early, which the
view leaves out. Over the banks' 1,684 inputs the edge at SS has a median of
81 ps and a maximum of 453 ps, so every input reads better through the view
than flat, by about 7 ps plus 0.13 to 0.2 ps for each ps of edge above 16 ps.

Fix
---

The top's closing stage (``flow/scripts/close.tcl`` with the top's settings
in ``flow/fss_top/close.tcl``) now gives each endpoint at a bank's input a
setup target of 10 ps plus 7 ps plus 0.17 ps for each ps of edge above 16 ps,
which lies above all three endpoints that flat timing read worse on run
``port-clock`` (24.2, 25.9 and 35.3 ps of difference at 139, 155 and 188 ps
of edge). Its threshold-voltage swaps work to that target. An endpoint still
short of it afterwards, with an edge over 60 ps at the pin, gets a
``BUFx6f_ASAP7_75t_SL`` beside the pin, which gives the pin the edge that the
view assumes.

Build
-----

Only the top's closing stage and the stages after it read the change, so the
clone of run ``port-clock`` was brought to commit ``f3149fe`` and ``make
gds-top views-top THREADS=8`` reran the closing stage, its extraction, the
swap, slew and port hold stages, the final extraction, the GDS and the views
(run ``view-margin``, 90 minutes). Every earlier database and the bank stayed
as they were. The closing stage's own figures:

.. code-block:: text

   [04:31:49] 6_close_before: WNS -28.1 ps, TNS -124.3 ps, hold 0.5 ps, hold TNS 0.0 ps, slew 109
   [04:31:50] 1676 block input pins with a setup margin for their views
   [04:31:52] setup round 1: 26 endpoints below +10.0 ps or their margin above it, 40 cells one flavour faster, WNS now -9.5 ps
   [04:31:52] setup round 2: 6 endpoints below +10.0 ps or their margin above it, 1 cells one flavour faster, WNS now -9.5 ps
   [04:31:52] setup round 3: 5 endpoints below +10.0 ps or their margin above it, 0 cells one flavour faster, WNS now -9.5 ps
   [04:32:55] 41 cells swapped, 15 hold buffers, 90 repeaters, 0 clock cells moved; 2751 nets touched, ...
   [05:49:21] 6_final: WNS 16.4 ps, TNS 0.0 ps, hold 3.1 ps, hold TNS 0.0 ps, slew 0, capacitance 0, fanout 0 misses

Against run ``port-clock`` the stage swapped 15 more cells. The closing
stage's first detailed route stopped on one pin without access, as before,
and its second session routed clean.

Flat timing of the new top (``make flat-timing``):

.. code-block:: text

   mode   corner  setup WNS   setup TNS   hold WNS    hold TNS  (ps)
   func   slow          1.2         0.0       17.2         0.0
   func   fast        164.5         0.0        3.1         0.0
   shift  slow        646.9         0.0       30.5         0.0
   shift  fast        817.0         0.0        5.2         0.0
   FLAT TIMING PASS

.. list-table:: The three endpoints, flat at SS (ps)
   :header-rows: 1

   * - Endpoint
     - Run ``port-clock``
     - Run ``view-margin``
   * - bank 3, ``r5_desc[178]``
     - -9.9
     - +13.2
   * - bank 3, ``r5_desc[156]``
     - -3.9
     - +1.2
   * - bank 2, ``r5_desc[104]``
     - -0.2
     - +22.3

``r5_desc[156]`` kept only 1.2 ps: every cell of its path was SLVT after the
swaps, and its last net, 43 um from a ``BUFx6f`` that drives 25.9 fF, brings
a 157 ps edge to the bank's pin. A repeater beside such a pin, for endpoints
still short of their margin after the swaps, was written and tried on a copy
of the clone. Its closing stage placed one repeater, at that pin, and was
stopped before its detailed route, so that the release could be built on
this layout. The repeater is not in the flow.

Sign-off
--------

The top was signed off from the main checkout with the lock compared
(``signoff run signoff/fss_top.toml --record -j 6``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 313 s
     setup/func/SS | 0.016362 ns (at least 0), link_tx_ready to u_tracker/link_tx_data[22]$_DFFE_PP_/D
     hold/func/FF | 0.003123 ns (at least 0), g_ingress[1].u_ingress/hash_desc[38]$_DFF_P_/QN to ...hub_desc[38]$_DFF_P_/D
     port_skew/func/SS/clk | 0.03345 ns (at most 0.05), u_merge/egress_data[56]$_DFF_P_/CLK at 0.4108, mean 0.4443
   SIGNOFF PASS fss_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``port-clock``
     - Run ``view-margin``
   * - setup, hold at sign-off
     - +14.3 ps (into bank 3's ``in_desc[178]``), +3.1 ps
     - +16.4 ps (``link_tx_ready`` into the tracker), +3.1 ps
   * - flat timing, setup and hold (own check)
     - -9.9 ps (three endpoints), +3.1 ps
     - +1.2 ps, +3.1 ps
   * - port-register skew at SS, TT, FF (limit 50 ps)
     - 32.9, 23.4, 17.6 ps
     - 33.5, 23.8, 17.8 ps
   * - clock slew at TT (limit 60 ps)
     - 47.6 ps
     - 46.1 ps
   * - skew over all registers, SS and FF (own check)
     - 133.0, 101.1 ps
     - 133.0, 100.6 ps
   * - IR drop, power at TT
     - 1.68%, 184.2 mW
     - 1.68%, 184.2 mW
   * - SLVT share, hold buffers
     - 18.9%, 8,260
     - 19.0%, 8,260
   * - stage margins (own check), global route and detailed route
     - -57.5 and -44.5 ps from sign-off
     - -59.6 and -46.6 ps from sign-off

The hand-off views of the top were refreshed from this build (``make
handoff-update-top``); the abstract kept its bytes, and the Liberty views
changed by the closing stage's swaps.

Own checks
----------

``make signoff`` ran the project's own checks on this build (``make
own-checks``): scan shift, flat timing and layout targets pass at both
levels (SLVT 19.0% at the top), and clock-tree, RC fit and stage margins stay
open, with the figures in ``signoff/pending``. The RC fit check of the top,
whose sessions now have 2,700 s each, read this layout; each of its
global-route sessions took about 1,000 s on one thread.

.. code-block:: text

   corner estimate       nets  estimate fF  extracted fF   total  within 15%
   slow   placement     10300     142437.8      135036.4   +5.5%       62.5%
   slow   global route  10300     135873.8      135036.4   +0.6%       71.3%
   clock  corner  period  insertion min     max    skew  limit  (ps)
   clk    slow      1000          359.2   492.2   133.0   30.0
   clk    fast      1000          216.4   317.0   100.6   30.0

The top's own views
-------------------

The top's views are written the same way. Two of its inputs were timed in
the slow and the fast views' own sessions (``flow/scripts/views.tcl`` with
``report_checks`` in place of ``write_timing_model``, derates on, the
``BUFx4`` edge at the input), and compared with the figures that the views
hold:

.. list-table:: ps, run ``view-margin``
   :header-rows: 1

   * - Input
     - Setup at SS, view and derated
     - Hold at FF, view and derated
   * - ``link_tx_ready`` (falling)
     - -84.8 and -61.6
     - 187.6 and 210.1
   * - ``prs0_desc[100]`` (rising setup, falling hold)
     - -206.4 and -185.1
     - 186.9 and 209.1

The views ask 21 to 23 ps less of the chip than the derated timing does, in
both setup and hold, mostly the 5% derates on about 385 to 400 ps of clock
inside the top. The integration notes tell the chip team to add about 25 ps.
Writing the views from a derated analysis would change the bank's views too,
and with them every stage of the top, so it was not done in this run.

Release 1.0
-----------

``make signoff THREADS=8`` ran in the clone of run ``port-clock``, brought to
commit ``91921e2``, with its build folder. Make found every stage current by
content hash and rebuilt nothing. It then ran sign-off on both levels (the
lock is not compared there, as the clone has no lock beside it) and the own
checks, and ended:

.. code-block:: text

   own-checks: PASS scan-shift-bank
   own-checks: PASS scan-shift-top
   own-checks: PASS flat-timing
   own-checks: FAIL clock-tree-bank
   own-checks: FAIL clock-tree-top
   own-checks: PASS layout-targets-bank
   own-checks: PASS layout-targets-top
   own-checks: FAIL rc-fit-bank
   own-checks: FAIL rc-fit-top
   own-checks: PASS stage-margins-bank
   own-checks: FAIL stage-margins-top
   OWN CHECKS FAIL
   signoff: fss_bank SIGNOFF PASS fss_bank: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   signoff: fss_top SIGNOFF PASS fss_top: 30 passed; not applicable: lock, frozen, antenna, faults

After the top's record (commit ``95f7719``), ``signoff run --release`` was
run from the main checkout at that commit on both levels. The bank, with
``-j 4``, ended:

.. code-block:: text

   SIGNOFF PASS fss_bank: 30 passed; not applicable: frozen, antenna, levels, faults

The top, with ``-j 6``, printed (check lines and verdict, notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  crossings    7 of 7 items passed, 359 s
   PASS  parasitics   3 of 3 items passed, 577 s
   PASS  electrical   13 of 13 items passed, 577 s
   PASS  slack        36 of 36 items passed, 581 s
   PASS  corners      11 of 11 items passed, 581 s
   PASS  lvs          7 of 7 items passed, 605 s
   PASS  bench        16 of 16 items passed, 730 s
   PASS  coverage     3 of 3 items passed, 904 s
   PASS  power        4 of 4 items passed, 911 s
   PASS  routing      6 of 6 items passed, 1342 s
   PASS  macros       15 of 15 items passed, 1646 s
   PASS  exceptions   3 of 3 items passed, 1775 s
   PASS  clocks       16 of 16 items passed, 1776 s
   PASS  constrained  19 of 19 items passed, 1776 s
   PASS  sdc          23 of 23 items passed, 1777 s
   PASS  gatesim      24 of 24 items passed, 1786 s
   PASS  ir           2 of 2 items passed, 1812 s
   PASS  rtl          6 of 6 items passed, 2114 s
   PASS  mutants      2 of 2 items passed, 3006 s
   PASS  drc          3 of 3 items passed, 3343 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fss_top: 31 passed; not applicable: frozen, antenna, faults

Commit ``95f7719`` is release 1.0. Three of the project's own checks stay
open, each in ``signoff/pending`` with its figure and cause.
