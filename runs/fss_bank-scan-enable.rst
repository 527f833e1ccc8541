Bank placement with the test controls free
==========================================

The first placement of the bank's netlist loaded the functional constraints
with ``::test_controls_free`` set, as the clock tree stage will do for hold
repair. ``scan_en`` then reaches 4,103 SE pins as a 1 GHz input with a 500 ps
input delay, and global placement's own repair built its buffer tree from
BUFx2 cells, seven levels deep:

.. code-block:: text

   wns max -353.30
   tns max -232204.66
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_cam/entry_tail[82]$_DFFE_PP_
        500.0  500.0 ^ input external delay
        ...    1255.2 ^ fanout256/Y (BUFx2_ASAP7_75t_L)
                -353.3   slack (VIOLATED)

Every one of the 200 worst endpoints was an SE pin. The functional paths
already met timing after global placement. The SE paths are not functional
paths: ``scan_en`` changes only at the shift clock's rate, and the sign-off
modes hold it by case analysis in ``func`` and time it at 10 ns in
``shift``. Repairing them at 1 GHz would spend area on a constraint that no
mode has.

The placement stage now reads the functional constraints with the test
controls held, as at sign-off, and releases the case analysis only around
design repair, so that ``scan_en`` and ``test_mode`` still get buffer trees
(208 buffers in the placed bank, no net above 250 pins apart from clocks). A
fanout limit of 24 keeps repair from chaining buffers in a line.

.. list-table::
   :header-rows: 1

   * - Stage
     - Test controls
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - global placement
     - free
     - -353.3
     - -232,205
     - ``u_cam/entry_tail[82]`` SE
   * - global placement
     - held
     - +75.8
     - 0
     - functional path
   * - placed
     - held
     - +89.5
     - 0
     - ``u_hold_queue/free_map[36]`` D

The first run was stopped during setup repair, so it has no placed figures.
Timed again with the test controls free, the placed tree leaves the SE paths
at -155.1 ps: six levels from ``scan_en`` to ``u_cam/g_entry[3].key_q[79]``,
five of them BUFx2 at a fanout of 12 to 24. The clock tree stage, which frees
the test controls for hold repair, will see these paths again and must
either upsize the tree or time ``scan_en`` as the shift mode does.
