Bank third full pass
====================

The top's second pass missed setup by 60.6 ps at sign-off on the crossbar's
paths into the banks' descriptor inputs, while it read 118 ps of hold slack at
those pins. Inside the bank, the path from ``in_sig`` to its register held six
delay buffers, about 190 ps at SS, which the bank's hold repair had added
because its constraints let the hub change an input right at the mean clock
arrival. The bank's data inputs (``in_*``, ``ins_*``, ``trk_*``) now have a
hold budget of 90 ps in both modes (the section "Bank ports" of the flow
guide), and the bank's ECO routes every net again.

This pass rebuilt the bank from synthesis with ``make views-bank THREADS=8``
in a build folder of its own; its layout is the one that the stage scripts of
commit ``2d98fb3`` build, and the constraints of commit ``7252588`` give its
sign-off. The first ECO, which routed only the 5,260 touched and neighbouring
nets again, stopped with ``DRT-1231`` on a scan enable pin of the CAM; the
ECO then ran again with every net routed. A first sign-off run failed hold in
shift mode by 40.5 ps on 324 input endpoints, because shift mode still gave
every input 0 ps; with the budget in shift mode too, ``signoff run
signoff/fss_bank.toml --record`` gave ``SIGNOFF PASS``.

.. code-block:: text

   [12:51:56] placed WNS 85.1 ps, TNS 0.0 ps at the slow corner
   [12:53:50] 5_cts: WNS 16.1 ps, TNS 0.0 ps, hold 13.9 ps, hold TNS 0.0 ps, slew 5, capacitance 0, fanout 0 misses
   [12:56:50] 6_grt: WNS 29.7 ps, TNS 0.0 ps, hold 9.5 ps, hold TNS 0.0 ps, slew 4, capacitance 0, fanout 0 misses
   [13:10:32] 6_route: WNS 78.1 ps, TNS 0.0 ps, hold 2.8 ps, hold TNS 0.0 ps, slew 0, capacitance 0, fanout 0 misses
   [13:32:42] repair, 37 clock leaf buffers moved to their registers
   [13:33:18] 28236 nets touched, 5000 of them beside new or moved cells
   [13:47:01] 6_final: WNS 71.0 ps, TNS 0.0 ps, hold 3.1 ps, hold TNS 0.0 ps, slew 0, capacitance 0, fanout 0 misses
   PASS  slack        36 of 36 items passed, 68 s
   PASS  clocks       10 of 10 items passed, 403 s
   PASS  ir           2 of 2 items passed, 452 s
   PASS  drc          3 of 3 items passed, 573 s
   SIGNOFF PASS fss_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The ``in_sig[13]`` path of this pass, timed alone on the bank's routed
database, is one input buffer (36 ps), with 266 ps of slack inside the bank's
budget, against six hold buffers and 112 ps before. The bank's timing view
carries that to the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (``967bca4``)
     - This pass (``2d98fb3``, sign-off ``7252588``)
   * - setup slack at SS (sign-off)
     - +53.2 ps
     - +70.3 ps
   * - hold slack (sign-off)
     - +2.0 ps
     - +3.1 ps
   * - clock slew at TT, worst
     - 48.3 ps
     - 53.9 ps
   * - port-register skew at SS
     - 31 ps
     - 20.1 ps
   * - static drop, VDD and VSS
     - 0.49% (worst)
     - 0.40% and 0.49%
   * - cell area
     - 3,997.1 um2
     - 3,891.6 um2
   * - hold buffers at the tree
     - 3,173
     - 1,812
   * - placed utilization
     - 49.8%
     - 50.1%
   * - power at TT
     - 33.9 mW
     - 33.7 mW

Hold stays thin at +3.1 ps, below the few ps that flat timing is known to
lose inside a block.
