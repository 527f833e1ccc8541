Flow guide
==========

The flow state synchronizer is built in two levels on ASAP7: the directory
bank ``fss_bank``, hardened once and placed four times, and the top level
``fss_top``, which holds the banks as macros. OpenROAD-flow-scripts (ORFS)
synthesizes both levels. The stages after synthesis are the project's own
OpenROAD Tcl. Every generated file goes under ``build/``, which is a link to
the build cache, in a folder for each level.

You drive the flow with make from the repository's root. ``THREADS`` (default
4) sets the thread count of each tool run, and ``BUILD`` moves the build
folder.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make tech``
     - the technology set-up in ``build/tech``
   * - ``make synth-bank``
     - ``build/fss_bank/synth.v`` and its cell count ``synth_cells.txt``
   * - ``make synth-top``
     - ``build/fss_top/synth.v`` and its cell count ``synth_cells.txt``
   * - ``make synth``
     - both netlists

Every step reruns when the content of its inputs changes, and never on a
date alone. Each step hashes its inputs into a stamp and rewrites the stamp
only when the hash changes. ``make -j2 synth THREADS=4`` runs the two levels
side by side.

Technology set-up
-----------------

``flow/tech/generate.tcl`` derives the set-up from the installed platform
(``$FLOW_HOME/platforms/asap7``) at every build. It reads the platform's
``config.mk`` through make itself, so the platform's own variable logic
decides the file lists, then reads the LEF files, the Liberty files and
``setRC.tcl``. Its own choices stand in ``flow/tech/settings.tcl``. The
set-up may only remove cells or tighten values, and the generator stops with
an error where a setting would do otherwise.

It writes three files, which every later step reads:

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``tech.tcl``
     - the array ``::tech`` for the Tcl stages
   * - ``tech.mk``
     - the same values as make variables ``TECH_*``
   * - ``set_rc.tcl``
     - the wire RC for estimates before routing

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``dont_use_cells``
     - the platform's list (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``,
       ``ICG*``) and every flip-flop without a scan twin
   * - ``clock_buffers``, ``clock_inverters``
     - LVT buffers and inverters of drive 4 and above that are not
       don't-use
   * - ``hold_buffers``
     - RVT buffers of drive 4 and below that are not don't-use
   * - ``tie_high``, ``tie_low``, ``tap_cell``, ``fill_cells``, ``site``
     - the platform's cells, checked against their LEF classes
   * - ``slow_libs``, ``fast_libs``, ``typical_libs``
     - SS, FF and TT Liberty of LVT, RVT and SLVT, then the four SRAMs
   * - ``slow_flop_lib``
     - the LVT sequential library at SS, which alone maps flip-flops
   * - ``technology_lef``, ``cell_lefs``, ``sram_lefs``, ``gds_files``
     - layout views
   * - ``setup_margin,STAGE``
     - the setup margin of each stage, in ps

A flip-flop keeps a scan twin when a scan flip-flop has the same clock edge
and the same output sense and neither has a set or reset. The generator
reads this from the ``ff`` groups of the sequential Liberty, and so adds
``DFFHQx4`` (output Q, while every rising-edge scan flop has only QN),
``DFFLQx4`` and ``DFFASRHQNx1``. Synthesis then maps every register to
``DFFHQN``, which the scan stage replaces by ``SDFH``. The scan stage and the
clock-gate wrapper place ``SDFH`` and ``ICG`` cells themselves, so the
platform's ban on them stays.

The platform's ``config.mk`` overwrites ``DONT_USE_CELLS``, so the synthesis
targets pass ``TECH_DONT_USE_CELLS`` on ORFS's command line.

Each level names the SRAMs that it places in its ``flow/LEVEL/block.mk``,
and the set-up takes each of them once, in the order of the levels. The
SRAMs (``fakeram7_256x34``, ``fakeram_256x128``, ``fakeram7_128x64``,
``fakeram7_64x256``) have a single typical view. It stands in every corner's
list, and the constraints derate it by 10% instead of 5%, so every figure on
an SRAM path is an estimate.

Wire RC before routing
~~~~~~~~~~~~~~~~~~~~~~

``set_rc.tcl`` holds the platform's layer values from ``setRC.tcl``, each
multiplied by a factor from ``flow/tech/settings.tcl``. The generator refuses
any factor below 1.00, so the estimate is never looser than the platform's.
The bank's first routed pass (commit ``9a56043``) extracted 1.26 times the
placement estimate's capacitance on its 3,769 nets over 20 um, so every
capacitance took a factor of 1.26 until the fit by layer below. Only the total over all layers was
measured, so each layer takes the same factor, and resistance keeps 1.00
because it was not compared. The table gives the platform's values, before
the factors.

That measurement read the constraints with ideal clocks, so the estimate
left every clock net at 0 fF and the factor came out about 9% too high. The
RC fit check now judges the global-route estimate, which uses these layer
values, and prints the placement estimate beside it. Per layer, the clean
rebuild's extraction (run record "Wire RC by layer", commit ``a498f77``)
fits capacitance factors of 1.14 on M3, 1.07 on M4, 1.15 on M5, 1.13 on M6
and 1.27 on M7; M2 fits 4% below the platform and keeps 1.00, and every
layer's resistance keeps 1.00, as its fit lies at or below the platform's.
With those values the global-route estimate reads +0.0% (bank) and +1.3%
(top) in total, against +15.5% and +16.5% with 1.26 on every layer. They are in
``flow/tech/settings.tcl`` and take effect at the next full rebuild, since
every stage of both levels runs again when they change. Both levels of run
``port-clock`` and later were built with them (the tops before it had 1.26 on
every layer). Net by net no set of layer values reaches 90% within 15% (the
best fit on each net's own routed lengths gets about 78%), because most of
the error comes from the density of the neighbouring wires, which sets the
coupling, then from detours.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (kohm/um)
     - Capacitance (fF/um)
   * - M2
     - 0.0462
     - 0.185
   * - M3
     - 0.0363
     - 0.154
   * - M4
     - 0.0203
     - 0.189
   * - M5
     - 0.0193
     - 0.172
   * - M6
     - 0.0119
     - 0.176
   * - M7
     - 0.0125
     - 0.147
   * - signal estimate
     - 0.0323
     - 0.173
   * - clock estimate
     - 0.0514
     - 0.145

A repeated wire on M4 at the slow corner, with LVT ``BUFx8`` to ``BUFx12``
every 75 to 100 um, takes 0.70 ps/um (OpenSTA on the kit's SS Liberty with
these values). The budgets below use that figure.

Every global route of the flow (global-route, ECO and closing stages) runs
with ``-resistance_aware``, which lets the router give the long nets of
timing paths the layers of lowest resistance per micron. M2 and M3 have two
to four times the resistance of M6 and M7, and a net of 200 um left on them
reads up to 300 ps. On the top's tree database of the 80 um hub run
(commit ``67a6093`` with the fitted layer values), the first global route
read -171.9 ps (TNS -8,489 ps) without the option and -49.0 ps
(TNS -4,955 ps) with it, in the same time; the worst path without it, from
bank 3 into the install queue's credit register, had one net of 49 fF
reading 302 ps.

On the top, the resizer's incremental routes after a resistance-aware
global route stopped with GRT-0183 (heap underflow in the router's 3D maze
routing), whether the mode was then on or off; the bank's repaired through.
Where the top's first route misses setup by more than the stage's margin
(section "Stage margins"), its own global-route settings therefore route
once more with the plain assignment before the repair, which so sees longer
wires than the final route has (WNS -65.2 ps plain against +0.9 ps
resistance-aware on the same tree database). Where the first route meets
setup or misses it within that margin, the top repairs only slew and
capacitance, on the placement estimate, and routes again resistance-aware;
the ECO stage repairs setup and hold on extracted wires.
The closing stage's incremental route is
resistance-aware too: a first build with it plain put the nets of the
stage's slew repeaters, up to 330 um long, on thin layers, and the top's
worst path read -71.3 ps after it, 252 ps of it on one such net.

Stage margins
~~~~~~~~~~~~~

Each stage's setup margin is the most by which its WNS may differ from the
sign-off WNS. It is the sum of what the stage cannot yet see, so a stage
that closes with its margin leaves the sign-off run with positive slack. The
fixed path's longest wire, the die crossing of about 200 um, sets the wire
terms (140 ps at 0.70 ps/um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Not yet seen
     - Margin (ps)
   * - floorplan
     - every wire (140), with its 5% derate
     - 150
   * - place
     - clock skew (40), detours on the crossing (14), legalization and hold
       buffers (15), RC fit error of 5% (7)
     - 80
   * - cts
     - detours (14), legalization and hold buffers (15), RC fit error (7),
       clock wires against their estimate (10)
     - 50
   * - grt
     - global-route guides against final wires (14), hold buffers (15), RC
       fit error (7), coupling (10)
     - 45
   * - route
     - coupling (10), extraction against the estimate (10), RC fit error (7)
     - 30
   * - final
     - the flow's own extraction and corner handling against sign-off's
     - 25

The margins were set before the first full run and stay as they are in
``flow/tech/settings.tcl``. The correlation below leaves them unchanged: the
bank lies within each, and the top's misses at global and detailed route come
from how those stages repair and reroute, which wider margins would only hide.

Correlation with the last full run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage's WNS at SS against the sign-off WNS, and the RC fit of the final
layout, from the last full run of each level:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fss_bank``, run ``port-clock`` (commit ``0aed41c``)
     - ``fss_top``, runs ``port-clock`` (commit ``0aed41c``) up to the tree
       and ``slew-repair`` (commit ``863979d``) from the global route on
   * - sign-off WNS
     - +65.2 ps
     - +19.5 ps
   * - floorplan, place, tree (difference to sign-off)
     - +173.5 (+108.3), +82.1 (+16.9), +32.6 (-32.6) ps
     - +154.3 (+134.8), +53.7 (+34.2), +30.5 (+11.0) ps
   * - global route, detailed route, final (difference)
     - +48.2 (-17.0), +67.9 (+2.7), +65.2 (+0.0) ps
     - +5.7 (-13.8), -19.1 (-38.6), +19.5 (+0.0) ps
   * - RC fit, resistance-aware global-route estimate, nets over 20 um
     - +0.1% in total, 67.8% within 15%
     - +0.4% in total, 71.0% within 15%
   * - RC fit, placement estimate
     - +5.6% in total, 62.4% within 15%
     - +4.5% in total, 62.3% within 15%

The bank lies within every stage margin of the section above. The top lies
within its floorplan, placement, tree and global-route margins and outside
its detailed-route margin (30 ps) by 8.6 ps. Its global route keeps the
first, resistance-aware route and repairs only slew on the placement
estimate, and leaves hold to the ECO stage, whose repair reroutes most nets
and costs setup that the closing stage recovers (run record "Top on the
slew-only global-route repair"). With the release's repair on a plain
route, the same tree had read 59.6 and 46.6 ps below sign-off at global and
detailed route (run record "Global-route repair at the top").

Constraints
-----------

Each level has one SDC for each mode, in ps and fF as ASAP7's Liberty
requires: ``flow/LEVEL/func.sdc`` and ``flow/LEVEL/shift.sdc``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Test controls
   * - ``func``
     - ``clk`` 1000 ps, ``hclk`` 4000 ps asynchronous (top only)
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``hclk`` at 10,000 ps
     - ``scan_en`` = 1, ``test_mode`` = 1

Both modes set 30 ps of setup and 8 ps of hold uncertainty, derates of 5%
early and late on cells and nets and 10% on the SRAMs, ``BUFx4_ASAP7_75t_R``
as the driver of every input and 4 fF on every output. Port budgets count
from the mean clock arrival at the registers (``at_mean_arrival`` from the
sign-off's ``sdc.tcl``), which is the bare clock before the tree and a
reference pin after it.

Three variables change what an SDC does when a flow script sources it:

.. list-table::
   :header-rows: 1

   * - Variable
     - Effect when set to 1
   * - ``::clock_tree_built``
     - propagates the clocks, and the port budgets count from a reference
       register. Source the SDC again after the tree, before timing repair.
   * - ``::test_controls_free``
     - leaves ``scan_en`` and ``test_mode`` free, with a 500 ps budget, so
       that the flow times and repairs the shift paths at 1 GHz. Sign-off
       leaves it unset and holds both by case analysis.
   * - ``::writing_views``
     - leaves the driver off the clock ports, because ``write_timing_model``
       adds that driver's delay to every arc of a view

Top-level port budgets follow the specification: parser 400 ps, installs
and egress 450 ps, cluster link 550 ps, AHB 2000 ps on ``hclk``. Scan data
has 500 ps in ``func`` and 2000 ps in ``shift``. Chains 0 to 18 shift on
``clk`` and chain 19 on ``hclk``.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk`` and
       ``hclk``, both ways, with ``set_false_path -hold``
     - both
     - the AHB bridge passes one transfer at a time through two-flop
       synchronizers with its data held, so a crossing needs only a bound
       of one core period
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``rst_n`` and
       ``hresetn``, with ``set_false_path -hold``
     - both
     - both resets are asserted asynchronously and reach only two-flop
       synchronizers in their own domain
   * - case analysis on ``scan_en`` and ``test_mode``
     - both
     - the modes themselves

There is no multicycle path and no false path inside one clock.

Bank port budgets
~~~~~~~~~~~~~~~~~

The bank's signal pins lie on its east edge, which faces the hub. Its port
budgets share the 1000 ps cycle between the hub and the bank. Along the
longest route, from the middle of the hub column to the far end of a bank's
pin edge, the wire runs half the hub (35 um), a channel (12 um) and most of
the bank's height (96 um), about 150 um or 105 ps. The tracker at the north
end of the hub reaches the pin edges of the southern banks over about
250 um, or 175 ps.

.. list-table::
   :header-rows: 1

   * - Hub side of a path into the bank
     - ps
   * - hub register, clock to output (``DFFHQNx1`` with its inverter, SS)
     - 67
   * - crossbar arbitration and select, about 8 gates
     - 160
   * - hub to bank pin, 150 um
     - 105
   * - 5% derate
     - 17
   * - total
     - 349

The hub gets 600 ps of the cycle for every pin registered at the bank edge,
which leaves it 250 ps for placement. The bank then has 370 ps after the
uncertainty for a path that needs about 85 ps (pin buffer, 50 um of wire,
setup). Bank outputs come from registers, and the merge behind them needs
about 250 ps (wire, a 4-to-2 select, setup), so they get the same 600 ps.
``qry_ready`` and ``rel_credit`` feed control logic inside the bank. Their
hub side is a register and up to 250 um of wire, about 255 ps, so the hub
gets 400 ps and the bank 570 ps.

The data inputs ``in_*``, ``ins_*`` and ``trk_*`` also have a hold budget:
the hub holds their data at least 90 ps past the mean clock arrival, and the
top's hold repair, which sees the bank's hold arcs in its views, keeps it.
With no hold budget (0 ps), the bank's own hold repair put six delay buffers,
about 190 ps at SS, between ``in_sig`` and its register, which then
lengthened the crossbar's setup paths into the bank at the top; the top's
second pass read 118 ps of hold slack at those pins and missed setup there by
60.6 ps.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Outside the bank (ps)
   * - ``in_*``, ``ins_*``, ``trk_*``, ``age_interval``, ``rst_n`` (inputs)
     - 600
   * - ``out_*``, ``in_busy``, ``ins_ready``, ``trk_ready``, ``qry_*``,
       ``cancel_*``, ``slots_low``, ``init_done``, ``evt_*`` (outputs)
     - 600
   * - ``qry_ready``, ``rel_credit``
     - 400
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2000

``signoff/fss_bank.toml`` states the same budgets as ``[[timing.port]]``
entries.

Synthesis
---------

ORFS synthesizes each level in ``build/LEVEL/synth`` from
``flow/LEVEL/config.mk``, through ``1_synth`` for the bank and through the
netlist for the top. A level that places hardened blocks stops at its
netlist, because ``1_synth.odb`` would need the blocks' abstracts, which
change with every layout of a block. A change in the RTL, the level's
settings or the technology set-up reruns it from scratch.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``SYNTH_HDL_FRONTEND``
     - ``slang``
     - reads the SystemVerilog as written
   * - ``ASAP7_USE_VT``
     - LVT RVT SLVT
     - LVT first, so ties, fillers and the clock tree are LVT
   * - ``DFF_LIB_FILE``
     - LVT sequential library at SS
     - every flip-flop is LVT
   * - ``CORNER``
     - WC
     - maps for the slow corner, where the clock is set
   * - ``ADDER_MAP_FILE``
     - empty
     - the stock adder cells are slow at 1 GHz
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - leaves all mapping to ORFS's delay-driven ABC pass
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - every module is kept, so registers keep their names and equal
       registers of different units are not merged across the die
   * - ``SYNTH_BLACKBOXES`` (top)
     - ``fss_bank``
     - the bank is a hardened partition

The top's hook ``flow/fss_top/blackbox_params.tcl`` drops the parameters that
slang copies onto the black-box bank instances, because netlist readers
reject them and the bank is hardened with its defaults.

``flow/tech/count_cells.tcl`` counts each netlist by kind and flavour into
``build/LEVEL/synth_cells.txt`` and fails the target when SLVT cells exceed
35% of the cells.

Reusing the flow for a new block
--------------------------------

The stages in ``flow/scripts`` and the technology set-up in ``flow/tech``
name no level, instance or SRAM of this design. Everything that belongs to
one level stands in its own folder, ``flow/LEVEL``. The make files read
the level's flow settings from ``flow/LEVEL/block.mk`` and write those that
the Tcl stages need to ``build/LEVEL/block.tcl``. To take a new block
through the flow, you write its folder, add its name to ``PNR_LEVELS`` in
``mk/pnr.mk``, and give it a sign-off configuration in ``signoff/`` and its
targets in the floorplan and scan check (physical design guide, section
"Floorplan and scan check").

.. list-table::
   :header-rows: 1

   * - File in ``flow/LEVEL``
     - Holds
   * - ``config.mk``
     - the ORFS synthesis settings (section "Synthesis")
   * - ``block.mk``
     - the level's flow settings (table below)
   * - ``func.sdc``, ``shift.sdc``
     - the constraints by mode, with the three variables of section
       "Constraints"
   * - ``floorplan.tcl``
     - outline, macro and pin placement, and the values ``macro_halo``,
       ``tap_distance`` and ``max_routing_layer``
   * - ``pdn.tcl``
     - the power grid, for ``pdngen``
   * - ``scan.tcl``
     - ``scan_chains`` (clock, scan-in and scan-out port of each chain),
       ``scan_pin_edge``, ``scan_lane_width`` and ``first_stage_pattern``
   * - ``place.tcl``, ``grt.tcl``, ``eco.tcl``, ``close.tcl``, ``swap.tcl``,
       ``extract.tcl``
     - optional settings of one stage, which that stage sources after its
       defaults (for example the top's ``after_global_placement`` and
       ``eco_repair`` procedures, and its M8 and M9 resistance for
       extraction)

.. list-table::
   :header-rows: 1

   * - Variable in ``block.mk``
     - Meaning
     - Bank
     - Top
   * - ``SYNTH_SOURCES_LEVEL``
     - RTL files that synthesis reads
     - its own, from ``sources.mk``
     - every file in ``rtl/``
   * - ``SYNTH_FILES_LEVEL``
     - further files whose change reruns synthesis
     - ``config.mk``, ``sources.mk``, ``func.sdc``
     - ``config.mk``, ``func.sdc``, ``blackbox_params.tcl``
   * - ``SRAMS_LEVEL``
     - SRAMs by kit name, for the technology set-up
     - ``fakeram7_256x34``, ``fakeram_256x128``
     - ``fakeram7_128x64``, ``fakeram7_64x256``
   * - ``PNR_BLOCKS_LEVEL``
     - hardened blocks that the level places
     - none
     - ``fss_bank``
   * - ``PNR_HOLD_MARGIN_LEVEL``
     - hold repair margin in ps, at the clock tree, global route and ECO
     - 15
     - 10
   * - ``PNR_ECO_OUT_LEVEL``
     - the database that the ECO writes: ``final``, or ``6_eco`` for the
       closing, swap, slew and port hold stages after it
     - ``final``
     - ``6_eco``

A level with hardened blocks reads each block's abstract and timing views
from ``build/BLOCK``, which make builds first, and merges each block's GDS
into its own. Its clock tree stage hangs every block's clock pin on the tree
by the latency in the block's view (physical design guide, section "Clock
tree").

Besides its floorplan and constraints, a new block decides these figures,
each derived as it is for this design:

- the share of the cycle on each side of a block's ports (section "Bank
  port budgets")
- outline, utilization, macro places, pin edges and routing layers
  (physical design guide, sections "Bank floorplan" and "Top floorplan")
- the power grid and each level's share of the IR-drop limit (physical
  design guide, section "Power grid")
- the hold margin: a hardened block repairs hold with more margin than the
  level that places it, because flat timing reads hold inside a block a few
  ps worse than the block alone (physical design guide, section "Clock
  tree")
- the scan chains and their ports (physical design guide, section "Scan")

The stage margins and the RC factors are shared by every level and stand in
``flow/tech/settings.tcl``. The margins are derived in section "Stage
margins" from the longest wire on the fixed path, so you recompute their
wire terms from the new block's own longest wire. The RC factors are derived
in section "Wire RC before routing" from this design's first routed bank.
Both are estimates for a new block until its first full run: the checks
"RC fit" and "Stage margins" in the guide "Checks beside sign-off" compare
the estimate with the extraction and each stage's WNS with sign-off's, and
their figures then replace the values in ``flow/tech/settings.tcl``. A
change there reruns every level.

The stages expect these names, which a new block keeps:

.. list-table::
   :header-rows: 1

   * - Name
     - Used by
   * - ``clk``, the clock pin of a hardened block and of each SRAM
     - the clock tree stage, and ``block_latency.tcl``, which reads the
       latency arcs of that pin in the block's view
   * - ``scan_en`` and ``test_mode``, the test control ports
     - the scan flop swap, and every repair that releases or holds them
   * - ``fakeram*``, the kit's SRAM masters
     - the clock tree stage, which gives each SRAM a leaf of its own
   * - ``DFFHQN*``, the flip-flops that synthesis maps
     - the scan flop swap, which replaces them with ``SDFH*``
