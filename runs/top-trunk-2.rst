Designed clock trunk at the top, second trial
=============================================

The first trunk (run record "Designed clock trunk at the top, first trial")
was balanced on SS arrivals only: its west and east branches were bare long
wires and the hub's taps were padded with buffers, so the top's own spread
grew at FF and global route failed. This trial gave every branch the same
stages. It ran outside make on the top's tree-stage inputs of the release
(``4_place.odb`` of run ``port-clock``, baseline tree ``5_cts.odb``
``1533ef3a...``), on 4 threads, with the global-route stage of commit
``f555b40``. The scripts are ``flow/scripts/trunk2.tcl`` and
``flow/scripts/cts_trunk2.tcl`` at commit ``1bf60ac``; they were taken out
again in the next commit, and no committed layout uses them.

The trunk
---------

Every object is found by query. The banks' edges split the top's own
registers into west, hub and east, and each region is clustered into taps of
about 300 registers (10 taps of 220 to 395). A clock gate more than 30 um
from the centre of its registers is moved there (36 gates). The 12 crossbar
gates, whose registers lie in two groups 170 um apart, each drive two equal
arms. No gate is copied, and the script stops if the tree builder clones
one.

From a buffer beside the clock pin and a root at the die centre, every tap
gets a chain of seven ``BUFx16f`` with 47.9 um segments, and every gate
group six, the gate counting as the last stage. Short branches get their
wire by a placed detour, not by added buffers. Before the local trees, the
tap inputs lay within 6.0 ps at SS (323.6 to 329.6 ps) and 4.8 ps at FF
(222.0 to 226.8 ps), and all 20 branches within 17.5 and 12.7 ps. A stage
takes 33.4 ps at SS and 22.4 ps at FF, a ratio of 0.67, close to the bank
view's 0.65. ``clock_tree_synthesis -clk_nets`` then built the local trees
on 84 nets (taps, gated nets, arms and ``hclk``), with the gates held
``FIRM``. Each bank is fed by a chain of its own, aimed at the late end of
its view's window as the flow aims it.

Each SRAM's clock was chosen from its paths. At the mean, the owner tables'
inputs missed hold by 41 and 35 ps with 293 and 385 ps of write slack, so
they were clocked about 60 ps early (hold +19 and +15 ps, write 232 and
323 ps, read 401 and 387 ps). The records SRAM had 126 ps of write slack and
+6 ps of hold and was clocked 12 ps early (write 86 ps, hold 46 ps).

Results
-------

Nominal arrivals (derates off) on the tree stage's placement estimate, over
the 11,628 registers of ``clk``, each bank's registers taken as its pin's
arrival plus its view's window:

.. list-table::
   :header-rows: 1

   * - Tree stage, top
     - Release tree
     - Second trunk
   * - insertion, mean, SS and FF
     - 449.6 and 288.3 ps
     - 419.9 and 278.3 ps
   * - skew over the top's registers, SS (1% to 99%)
     - 65.9 ps (55.3)
     - 36.9 ps (27.0)
   * - skew over the top's registers, FF (1% to 99%)
     - 38.8 ps (31.6)
     - 29.0 ps (19.4)
   * - skew with the banks' registers, SS and FF
     - 104.4 and 78.7 ps
     - 81.8 and 55.6 ps
   * - port registers from the mean, SS
     - -12.9 to +26.5 ps
     - -3.7 to +12.9 ps
   * - port registers from the mean, FF
     - -14.9 to +19.0 ps
     - -6.7 to +10.7 ps
   * - SRAM clock pins from the mean, SS
     - +20.4, +10.5, +15.4 ps
     - -61.2, -57.9, -10.4 ps
   * - tree stage WNS, TNS, hold
     - +30.5, 0, +8.2 ps
     - -34.9, -82.7, +8.1 ps
   * - hold buffers inserted by the stage
     - 6,161
     - 6,254
   * - global route, first reading
     - +1.8, 0, -7.8 ps
     - -16.8, -511.0, -10.0 ps
   * - global route after its repair
     - +5.7, 0, -10.7 ps
     - -14.5, -14.5, -5.4 ps

The release tree's global-route figures are those of run ``grt-slew-place``
on the same database and scripts.

Cause of the miss
-----------------

Every setup miss at the tree stage and at the first global route lies on
two link input ports, ``link_rx_data[108]`` into
``u_tracker/rx_port_data[108]`` (-34.9 ps, six ``BUFx2`` hold buffers
against four in the release tree) and ``link_tx_ready`` into
``link_tx_data``. At FF the tracker's link registers arrive 3.0 ps after the
top's mean here and 10.2 ps before it in the release tree, so with the
derates they lie 55.6 ps after the register that the port budgets refer to,
against 35.9 ps. Hold repair at the tree stage then filled the input budget
with buffers that cost about 270 ps at SS. The gated branches also come out
3 to 7 ps early at FF once balanced at SS, because a clock gate scales
differently between corners than a ``BUFx16f``.

Because the first route missed setup, the stage took its full repair on a
plain route. That mended the link paths (+9.5 ps or better) and ended at
-14.5 ps on ``u_tracker/u_rx_queue/read_slot[0]`` into ``key_equal_q``,
through an ``OAI22x1`` that drives 29.6 fF with a 329 ps edge, a slew miss
that this repair leaves.

What it shows
-------------

The equal-stage trunk is balanced at both corners and takes the top's own
skew from 65.9 to 36.9 ps at SS and 38.8 to 29.0 ps at FF, with the port
registers within 13 ps of the mean. It was not taken into the flow, because
it fails at global route. The next attempt must keep the link port registers
where the port budgets expect them at FF, or move those budgets' reference
with the tree, before hold repair runs.

Not run: detailed routing, sign-off, the clock-pin slew check, scan and
equivalence checks (no gate was copied; 36 were moved), and the enable paths
of the moved gates on their own, which only the stage's WNS covers. The bank
chains have one 95 um segment, which breaks the equal-wire rule, and their
late end drifts from about +5 ps at SS to +10 ps at FF. The script that
was taken to global route differs from the committed one by a fix to the
bank loop, which gave the same tree-stage figures and was not taken to
global route.
