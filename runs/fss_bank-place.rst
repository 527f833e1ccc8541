Bank placement
==============

This run placed the bank's first synthesized netlist (23,657 cells, 4,103
flip-flops) through ``make place-bank THREADS=8``, with the physical-design
scripts not yet committed. It fixed the bank's outline, from which the top's
floorplan and the bank's timing views follow.

The outline came out of the netlist as the floorplan stage sizes it:

.. code-block:: text

   [23:55:33] bank outline 141.264 x 96.120 um: cells 3473 um2, macros 2905 um2, taps about 2599
   [23:57:45] global placement done, WNS 75.8 ps
   [23:58:02] placed WNS 89.5 ps, TNS 0.0 ps at the slow corner

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 141.264 x 96.120 um
   * - utilization, cells, taps and SRAMs over the core
     - 49.8%
   * - placed cells, taps aside
     - 24,588, of which 16.8% SLVT
   * - standard-cell and tap area
     - 3,608 um2
   * - WNS, TNS at SS
     - +89.5 ps, 0
   * - global route overflow
     - 0 (M2 45%, M3 45%, M4 33%, M5 15%, M6 28% used)
   * - run time, floorplan to timing views
     - 3.5 minutes on 8 threads

The worst paths are all in the hold queue's free-slot bitmap, whose
find-first-free chain runs from ``u_hold_queue/free_map[105]`` to
``free_map[36]`` through four AND4 levels (+89.5 ps). The next are the CAM's
entry tail to the hold-queue RAM address (+96.6 ps) and a directory way's read
data to the CAM's entry generation, the cycle-6 decision (+124.0 ps). The
descriptor path from the input register to the output register has more than
300 ps to spare.

The placement picture (``fss_bank-place.png``) shows the hold-queue logic in
the channel beside its RAM, the tag compare between and east of the ways,
and the port buffers along the east edge.

Not checked in this run: hold, the scan-enable paths with the test controls
free (-155 ps at 1 GHz, see the bank's scan-enable record), static IR drop,
and any figure on an SRAM path beyond the typical view's 10% derate.
