Top placement
=============

This run placed the top's first synthesized netlist (36,243 cells of its own,
four ``fss_bank`` instances) through ``make place-top THREADS=8``, against the
bank's timing views and abstract from the bank's placed database.

The first power grid stage stopped, because the top's grid had no supply
pins:

.. code-block:: text

   [ERROR PSM-0025] VDD does not contain any terminals

The top is fed from flip-chip bumps on M9, so its M9 straps became the
supply pins (``define_pdn_grid -pins M9``), and the grid then passed its
connectivity check on both nets.

.. code-block:: text

   [23:59:04] top outline 430.704 x 214.650 um around banks of 141.264 x 96.120 um
   [00:04:11] global placement done, WNS -41.3 ps
   [00:05:05] placed WNS 81.2 ps, TNS 0.0 ps at the slow corner

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 430.704 x 214.650 um
   * - spine between the bank rows
     - 18.4 um
   * - utilization, cells, taps and macros over the core
     - 68.7%
   * - placed cells, taps aside
     - 36,906, of which 18.9% SLVT
   * - standard-cell and tap area
     - 6,003 um2
   * - WNS, TNS at SS, global placement then placed
     - -41.3 ps then +81.2 ps, 0
   * - global route overflow
     - 0 after 7 extra iterations (M2 28%, M4 29%, M6 19%, M7 8% used)
   * - run time, floorplan to picture
     - 7.5 minutes on 8 threads

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - tracker: ``tx_index_previous`` to the record counters
     - +81.2
   * - install queue to a bank's input pins
     - +82.0
   * - AHB address (``hclk``) to the register read data, bounded at 1 ns
     - +83.3
   * - tracker's ``qry_ready`` register to the 64x256
     - +83.6
   * - crossbar queue to a bank's ``in_sig`` pins
     - +83.8
   * - ingress to the crossbar, the west crossing
     - +279.2
   * - owner table read to the crossbar queue
     - +326.6

Global placement's routability pass reported 57% of its tiles over capacity
and stopped at its least congested iteration. The global route then needed
seven extra iterations and ended without overflow. Where the early overflow
lay was not mapped. The spine holds only the repeaters of the two crossings,
as the soft blockage intends.

All figures at the banks' pins rest on the placed bank's views, with ideal
clocks and the SRAMs' typical view, so they are estimates. Not checked here:
hold, flat timing across the hierarchy, clock latency of the banks, static IR
drop at the bumps.
