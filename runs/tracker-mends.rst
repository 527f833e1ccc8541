Top laid out at the tracker's mends
===================================

Run ``tracker-mends`` lays out the top at the RTL that holds both of the
tracker's mends (run records "Time-outs behind responses at the update
slot" and "Send turns at the record memory"), with the flow of commit
``11e2693``; its RTL and flow are those of commit ``1f761bf``, which changed
only a comment of the tracker after it. It ran as ``make gds-bank views-bank
THREADS=8`` and ``make gds-top views-top THREADS=8`` from an empty build
folder, the top's stages starting from the bank's committed hand-off views
while the bank was being built.

The bank
--------

The bank, built again from an empty build folder, wrote the abstract and
the three timing views byte for byte as ``handoff/fss_bank`` holds them
(their generator line aside), with the stage figures of run ``port-clock``
(global route +48.2 ps, detailed route +67.9 ps, final +65.2 ps, hold
+8.4 ps). ``make signoff-bank THREADS=6`` gave **SIGNOFF PASS** (30 passed)
with sign-off command 1.6d.

.. code-block:: text

   SIGNOFF PASS fss_bank: 30 passed; not applicable: frozen, antenna, levels, faults

Global route within the stage's margin
--------------------------------------

The top's placement and tree stages gave the figures of run
``send-turns``: placed at -13.7 ps (TNS -18.5 ps), port registers within
+34.0 ps of the mean at the tree stage, none of 1,283 over 50 ps, and the
tree stage at -14.5 ps (TNS -20.5 ps), hold +6.3 ps. The first global route
read -32.1 ps (TNS -132.7 ps), hold -11.2 ps, with no overflow.

In run ``send-turns`` that first route's miss sent the stage into its full
repair on a plain route, which read -184.4 ps and hold -39.7 ps and had not
finished its hold repair an hour later. Most of that reading is the plain
layer assignment's longer wires, not the design: the resistance-aware route
of the same database read -32.1 ps, on eight of the ``prs0_desc`` input
ports into ``g_ingress[0]`` and a few ``link_tx_ready`` paths. A miss of
that size lies within what the stage's margin (45 ps, flow guide, section
"Stage margins") allows detailed routing and extraction to move, so the
top's global-route settings (commit ``11e2693``) now keep the
resistance-aware route there as they do where it meets setup, repair only
slew and capacitance on the placement estimate, route again, and leave setup
and hold to the ECO stage on extracted wires. The stage took 11 minutes.

.. code-block:: text

   [07:31:16] 6_grt_initial: WNS -32.1 ps, TNS -132.7 ps, hold -11.2 ps, hold TNS -527.7 ps, slew 381, capacitance 1, fanout 0 misses
   [07:31:16] route within the stage's setup margin (WNS -32.1 ps): slew and capacitance repair only
   [07:42:22] 6_grt: WNS -34.5 ps, TNS -135.6 ps, hold -11.0 ps, hold TNS -1299.4 ps, slew 246, capacitance 0, fanout 0 misses

The worst path after the stage is ``prs0_desc[182]`` into
``g_ingress[0].u_ingress/port_desc[182]``: eleven buffers, ten of them hold
buffers of the tree stage, 494 ps from the port to the register, whose clock
arrives 83.3 ps before the port budget's reference at the slow corner.

Detailed route
--------------

Detailed routing took 1 hour 40 minutes and left no violation (26,250 after
iteration 0, 8,744 after iteration 2). Extracted, the route read -22.6 ps
(TNS -90.9 ps), hold -19.2 ps, on the same input ports and on paths from
the crossbar's stream 0 queue into ``u_bank1``.

.. code-block:: text

   [09:22:37] detailed route left 0 violations
   [09:27:39] 6_route: WNS -22.6 ps, TNS -90.9 ps, hold -19.2 ps, hold TNS -1289.6 ps, slew 276, capacitance 0, fanout 0 misses

Where the run stood
-------------------

The ECO stage repaired the extracted route in four minutes (17 clock leaves
of the port registers delayed, mean arrival 484.9 ps) and touched 62,225
nets, 20,015 of them beside new or moved cells, so its detailed route
reroutes most of the top. That route had 28,704 violations after the
router's iteration 0, 9,997 after iteration 2 and 8 after iteration 12, and
was in iteration 32, 2 hours 30 minutes in, with 2 violations left when this record
was written.

Not run
-------

- The ECO stage's figures, the closing, swap, slew and port hold stages,
  the top's extraction, GDS, hand-off views and sign-off at this RTL. The
  last finished top, with its sign-off and the views in
  ``handoff/fss_top``, is that of commit ``8c78a1b`` (run
  ``slew-rounds``), whose RTL has both of the tracker's faults.
- Flat timing with the banks' netlists and the project's own checks on this
  layout.
