Top third and fourth passes
===========================

The top's second pass (run record "Top second pass") ended with sign-off open
on setup (-60.6 ps, crossbar paths into the banks), static drop (6.0% and
6.1%), port-register skew (52.5 ps) and slew (149 pins, most on the test
enables of cloned clock gates). Both passes here were built with
``make route-top gds-top views-top THREADS=8``.

Third pass (stopped)
--------------------

The third pass took the top from its power grid with the stronger M7 to M9
grid, the banks' clock latency timed at placement and the install queue
gathered (scripts of commit ``6d71fba``; the ECO settings of ``0fdae8e``),
against the bank views of the bank's second pass. It was stopped in its ECO,
which had spent more than 50 minutes on one thread in the end of the
incremental global route of 56,101 nets, once the fourth pass had shown the
cause of the crossbar paths' miss inside the bank.

.. code-block:: text

   [12:13:26] placed WNS 31.4 ps, TNS 0.0 ps at the slow corner
   [12:26:39] 5_cts: WNS -144.6 ps, TNS -16379.6 ps, hold 8.0 ps, hold TNS 0.0 ps, slew 91, capacitance 3, fanout 0 misses
   [12:56:49] 6_grt: WNS -191.0 ps, TNS -28864.9 ps, hold -77.9 ps, hold TNS -8819.1 ps, slew 93, capacitance 0, fanout 0 misses
   [13:23:56] 6_route: WNS -102.5 ps, TNS -5885.2 ps, hold -61.6 ps, hold TNS -6496.3 ps, slew 88, capacitance 0, fanout 0 misses
   [13:25:18] 60 registers at ports lay more than 50 ps from the mean, 60 were moved

Before it, trials on its global placement showed that gathering the crossbar
queues in the hub overflowed global routing (the section "Placement" of the
physical design guide), so only the install queue is gathered.

Fourth pass
-----------

The fourth pass rebuilt the top from synthesis, in a build folder of its own,
against the bank's third pass (run record "Bank third full pass"), whose data
inputs now have a 90 ps hold budget, so that the bank's own input path is one
buffer instead of six hold buffers. Its stages up to detailed routing come
from the scripts of commit ``2d98fb3`` and its ECO from those of commit
``1329fff`` (a fresh global route after the repair). Sign-off ran as
``signoff run signoff/fss_top.toml`` with the configuration of commit
``7252588``.

.. code-block:: text

   [13:49:53] bank clock pins timed 270.5 ps early, less the view's 197.5 ps at capture, while clocks are ideal
   [13:54:03] placed WNS 53.4 ps, TNS 0.0 ps at the slow corner
   [13:57:38] block u_bank0 clocked at 196.1 ps against a target of 190.6 ps
   [14:01:28] 5_cts: WNS 0.5 ps, TNS 0.0 ps, hold 7.5 ps, hold TNS 0.0 ps, slew 97, capacitance 0, fanout 0 misses
   [14:24:12] 6_grt: WNS -72.6 ps, TNS -1347.8 ps, hold -43.8 ps, hold TNS -4691.7 ps, slew 92, capacitance 0, fanout 0 misses
   [14:50:03] 6_route: WNS -19.2 ps, TNS -48.0 ps, hold -48.0 ps, hold TNS -4850.9 ps, slew 78, capacitance 0, fanout 0 misses
   [14:51:08] 86 registers at ports lay more than 50 ps from the mean, 86 were moved
   [14:52:52] 53838 nets touched, 16249 of them beside new or moved cells
   [15:22:38] 6_final: WNS -33.4 ps, TNS -154.8 ps, hold -10.9 ps, hold TNS -99.3 ps, slew 22, capacitance 0, fanout 0 misses
   FAIL  slack        33 of 36 items passed, 256 s
           fail hold/func/FF: -0.004396 ns (at least 0), u_bank0/qry_key[64] to u_tracker/u_records_ram/u_ram/wd_in[64]; 4 of 18868 endpoints miss, by 0.01033 ns in all
           fail setup/func/SS: -0.033378 ns (at least 0), u_tracker/qry_ready[2]$_SDFF_PN0_/QN to u_tracker/u_records_ram/u_ram/wd_in[23]; 12 of 18873 endpoints miss, by 0.1548 ns in all
   OPEN  ir           1 of 2 items passed, 630 s
           fail drop/VSS: 2.1194 % (at most 2), 14.8 mV at clkbuf_5_30_0_clk_regs (234.522, 213.3)
   OPEN  electrical   7 of 13 items passed, 255 s
           fail slew/func/SS: 22 pins over; worst g_ingress[1].u_ingress/_0820_/A 0.4028 ns (at most 0.32)
   FAIL  clocks       16 of 17 items passed, 843 s
           fail pending/port_skew/*: nothing fails under the pending row fss_top:clocks:port_skew/*: remove the row
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL fss_top (not signed off): 25 passed; failed: slack, clocks, record; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults

The crossbar's paths into the banks, the second pass's misses, now meet
setup. The worst setup path runs from the tracker's ``qry_ready`` register
through the records SRAM's write-data select into ``wd_in``; the same
``wd_in`` nets also carry the banks' query keys, whose short paths need the
SRAM's 50 ps hold at FF, and the hold repair put up to eight delay buffers on
the shared net after the select, where they lengthen the tracker's path too.
The hold misses are four of those bank paths, 4.4 ps short at sign-off. The
repair should put the bank side's delay before the select; that is the next
change, and neither miss is repaired yet.

The port-register skew now passes (36.7 ps at SS, 46.4 ps at FF, against
52.5 ps): before the ECO's repair, 86 registers at ports lay more than 50 ps
from the mean and all 86 were moved to nearer leaves. Clock slew at TT is
45.7 ps. The static drop fell from 6.0% and 6.1% to 1.71% on VDD, at the
banks, and 2.12% on VSS, now worst at a clock buffer by the north edge,
51 um beyond the last row of VSS bumps. Of the second pass's 149 slew misses
none is left on clock gates; 22 pins at SS, on ingress inputs and long-wire
buffers, miss by up to 83 ps after the ECO's reroute. The clocks check failed
only on the pending row that its pass made stale, and the record check on
the changed figures; the row was removed and the record renewed by a run of
``slack``, ``clocks``, ``ir``, ``electrical`` and ``record`` with
``--record``.

The project's own checks on this layout: the scan shift passes through all
twenty chains; flat timing, with port budgets now resolved against the banks'
views, reads -33.4 ps setup at SS and -14.3 ps hold at FF, both at the records
SRAM's write data; the skew over all registers of ``clk`` is 252.0 ps at SS;
the RC fit is +7.2% in total with 56.1% of nets within 15%; the plain
channels are 0.81 and 1.08 um and SLVT is 17.3%; floorplan and placement lie
2.9 and 6.8 ps outside their stage margins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass WNS (ps)
     - Third pass WNS (ps)
     - Fourth pass WNS (ps)
   * - placement
     - +35.2
     - +31.4
     - +53.4
   * - clock tree
     - -39.0
     - -144.6
     - +0.5
   * - global route
     - -196.2
     - -191.0
     - -72.6
   * - detailed route
     - -191.7
     - -102.5
     - -19.2
   * - final (extracted)
     - -60.6
     - (stopped)
     - -33.4

Power at TT is 177.0 mW with the four banks. The tree inserted 7,768 hold
buffers and the ECO 1,779.
