Designed clock trunk at the top, third trial
============================================

The second trunk (run record "Designed clock trunk at the top, second
trial") balanced every branch to the registers' mean with equal stages, and
failed at global route because hold repair filled two link input ports with
buffers: the tracker's link registers arrived 13 ps later at FF than in the
release tree, and the input budgets' minimum of 0 counts from the clock's
mean. This trial gives the registers at input ports taps of their own,
aimed ahead of the mean. It ran outside make on the top's tree-stage inputs
of release 1.1 (``4_place.odb`` ``b101302d...``, the release tree
``5_cts.odb`` ``1533ef3a...``), on 4 threads, with the global-route,
detailed-route and extraction stages of commit ``863979d``. The scripts are
``flow/scripts/trunk3.tcl`` and ``flow/scripts/cts_trunk3.tcl`` at commit
``2ea51da``, which hold the last run's version (run ``trunk-3``, below);
they were taken out again in the next commit, and no committed layout uses
them.

The change
----------

Everything of the second trunk stands: taps of about 300 registers by
region, seven ``BUFx16f`` stages from a root at the die centre to every tap,
one fewer to every clock-gate group, no copied gate, short branches
lengthened by wire, the banks on chains of their own aimed at the late end
of their views' window, and each SRAM's clock chosen from its read and
write slack. Added:

- A register that a functional input port reaches goes on an input-port
  tap of its region, unless that port also reaches a register at an output.
  Hold repair buffers a port's net once for all its loads, so a port whose
  loads include an output register, which stays at the mean for the output
  budgets, gains nothing from a lead and loses setup on every led register.
  Ten ports are left out this way (``link_tx_ready`` and nine AHB inputs),
  and 662 registers are led, on three taps: the parser registers at the
  west edge (386), the link receive registers in the hub (123) and the
  install registers at the east edge (111). Scan, test and reset inputs are
  left out.
- The input-port taps are balanced at FF, where their inputs' hold is
  checked, to 8 ps ahead of the registers' mean there; every other branch
  is balanced at SS to the mean, as before.
- The level's own tree settings, which delay early port leaves for the
  builder's tree, are not applied: they would undo the lead. The port
  registers' spread is reported instead.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Input-port taps
     - Tree stage: WNS, TNS, hold; hold buffers
     - Global route, first reading
     - Global route after its repair
   * - release tree
     - none (port leaves delayed to the mean)
     - +30.5 ps, 0, +8.2 ps; 6,161
     - +1.8 ps, 0, -7.8 ps (hold TNS -82.1 ps)
     - +5.7 ps, 0, -10.7 ps
   * - second trunk
     - none
     - -34.9 ps, -82.7 ps, +8.1 ps; 6,254
     - -16.8 ps, -511.0 ps, -10.0 ps
     - -14.5 ps, -14.5 ps, -5.4 ps
   * - ``trunk-3-a``
     - every input-port register, 15 ps ahead at SS
     - -97.2 ps, -19,760.4 ps, +6.9 ps; 6,146
     - not run
     - not run
   * - ``trunk-3-b``
     - ports that reach output registers left out, 15 ps ahead at SS
     - -18.9 ps, -37.5 ps, +6.8 ps; 5,968
     - -7.5 ps, -37.3 ps, -11.0 ps (hold TNS -122.0 ps)
     - stopped in the hold repair on the plain route
   * - ``trunk-3-c``
     - as b, with one buffer fewer and wire up to the lead
     - stopped after balancing
     -
     -
   * - ``trunk-3``
     - as b, aimed 8 ps ahead at FF
     - +3.0 ps, 0, +6.8 ps; 5,930
     - +6.2 ps, 0, -3.8 ps (hold TNS -5.3 ps)
     - -0.3 ps, -0.4 ps, -3.0 ps; 169 slew misses left

The release tree's figures are those of run ``slew-repair`` (commit
``863979d``) on the same inputs, the second trunk's those of its record.

The detailed route of run ``trunk-3`` routed clean (0 violations) and read,
on its own extraction:

.. code-block:: text

   [23:40:00] 6_route: WNS -14.6 ps, TNS -42.2 ps, hold -11.0 ps, hold TNS -94.4 ps, slew 164, capacitance 0, fanout 0 misses

The release tree's detailed route read -19.1 ps, TNS -187.1 ps, hold
-19.9 ps.

- A first run led only 4 registers, because the timer's register names and
  the database's differ in their escapes; it was stopped.
- ``trunk-3-a`` led every input-port register. Its remaining misses, read
  again in a session of its own, all start at ``link_tx_ready``: the port
  drives the tracker's staging registers, which were led, and its output
  registers ``link_tx_data``, which were not, and hold repair had buffered
  the port's net for the output registers (six ``BUFx2``). That session
  chose its reference register before estimating parasitics (see below), so
  its slacks are not the stage's; the endpoints are. This is the reason for
  the rule that leaves such ports out.
- ``trunk-3-b`` led at SS, by shortening the input-port taps' wire. At FF
  the taps kept 4.2 to 5.6 ps of their 11.6 to 16.0 ps lead. Read again in
  the same way, its misses end at ``u_tracker/rx_port_data`` (from
  ``link_rx_data``, through five hold buffers) and ``link_tx_data`` (from
  ``link_tx_ready``).
- ``trunk-3-c`` made the lead of one buffer fewer and more wire. That kept
  even less at FF (2.1 to 3.5 ps), and the east input tap could not be
  brought back to the mean (+9.9 ps at SS); it was stopped before the local
  trees' repair. The input-port taps lie at the die's edges and are among
  the longest branches, so a lead from less wire is bounded by their
  straight distance, and wire and buffers do not keep the same ratio
  between the corners.
- ``trunk-3`` aims the input-port taps at FF. They came out 4.9 to 8.3 ps
  ahead at FF and 11.4 to 21.5 ps ahead at SS.

Clock figures of run trunk-3
----------------------------

Nominal arrivals (derates off) on the tree stage's placement estimate, over
the 11,628 registers of ``clk``, before the stage's repairs; a bank's
registers are taken as its pin's arrival plus its view's window, as in the
second trunk's record.

.. list-table::
   :header-rows: 1

   * - Tree stage, top
     - Release tree
     - Second trunk
     - Run trunk-3
   * - insertion, mean, SS and FF
     - 449.6 and 288.3 ps
     - 419.9 and 278.3 ps
     - 421.0 and 278.6 ps
   * - skew over the top's registers, SS and FF
     - 65.9 and 38.8 ps
     - 36.9 and 29.0 ps
     - 50.8 and 35.0 ps
   * - skew with the banks' registers, SS and FF
     - 104.4 and 78.7 ps
     - 81.8 and 55.6 ps
     - 91.5 and 63.9 ps
   * - input-port taps from the mean, SS and FF
     -
     -
     - -11.4 to -21.5 ps and -4.9 to -8.3 ps
   * - port registers, worst from the mean at SS (port budgets' measure)
     - +26.5 ps
     - +12.9 ps
     - -22.9 ps (``u_install/port_data[69]``)
   * - SRAM clock pins from the mean, SS
     - +20.4, +10.5, +15.4 ps
     - -61.2, -57.9, -10.4 ps
     - -56.5, -57.4, -11.3 ps
   * - bank pins' late end from the mean, SS and FF
     -
     - about +5 and +10 ps
     - +3.1 to +5.9 and +9.1 to +11.6 ps

The skew over the top's registers includes the input-port taps' lead, which
is made on purpose; the spread without those 662 registers was not
measured. Measured over the port budgets' own arrivals after the
stage's repairs, the parser, install and link registers (every register
that those ports reach) lie at a median of -5.9, -19.6 and -1.7 ps from the
mean at SS and -2.4, -7.1 and +1.7 ps at FF; in the release tree they lay at
-1.1, -8.8 and +1.2 ps at SS and -8.6, +16.6 and -6.0 ps at FF.

The port budgets' reference register at global route
-----------------------------------------------------

The global-route stage reads the constraints before any parasitics are
estimated, so the register that the port budgets count from, the one
nearest the mean, is chosen on the cells' delays alone. On the release
tree, read that way, it is ``g_ingress[1].u_ingress/port_desc[130]``, which
on the placement estimate lies 6.8 ps before the mean at SS and 10.8 ps
before it at FF; read after the estimate, the reference is
``u_ahb/u_counters/g_total[1].count[25]``, at the mean. The later stages
read the constraints after their parasitics. A copy of the stage that reads
the constraints again after the first route (``flow/scripts/grt_ref.tcl``,
commit ``2ea51da``, 3 threads) gave on the release tree a first reading of
+1.8 ps, hold -7.8 ps (hold TNS -80.5 ps, against -82.1 ps), and after its
repair +5.9 ps with hold -15.7 ps (against +5.7 and -10.7 ps). The change
was not taken into the flow: its effect on this tree is small, and adopting
it would rebuild the top from global route.

What it shows
-------------

Leading the input-port registers at FF, and only where no shared port net
ties them to an output register, removes the second trunk's miss: the tree
stage meets setup and the first global-route reading (+6.2 ps, hold
-3.8 ps) is better than the release tree's (+1.8 ps, hold -7.8 ps), with
231 fewer hold buffers. The slew repair at global route then cost 6.5 ps
and left the stage at -0.3 ps, where the release tree's gained 3.9 ps; the
detailed route then read -14.6 ps, 4.5 ps better than the release tree's,
with a quarter of its TNS and hold at -11.0 ps against -19.9 ps. The top's
own skew is 50.8 ps at SS, 14 ps above the second trunk's because of the
intended lead. This is the first designed trunk that reaches detailed
routing no worse than the builder's tree.

Not run: sign-off, scan and equivalence checks of the tree (no gate was
copied; 32 were moved), the clock-pin slew check, and the ECO, closing and
later stages, so the skew on the routed layout and the hold buffers by
class are not known for this tree. The paths that ``trunk-3-b`` failed were not traced in
``trunk-3``; only the stage's WNS covers them. The scripts name the top's
scan, test and reset ports, which a stage of the flow may not.
