Top on the slew-only global-route repair
========================================

From commit ``f555b40`` the top's global-route stage keeps its first,
resistance-aware route where it meets setup and repairs only slew and
capacitance, on the placement estimate (run record "Global-route repair at
the top"). This run carried that stage through the top's later stages to
sign-off.

It ran in the clone of the second build (run record "Repeatability of the
top's stages"), whose build folder held every stage of commit ``566a897``
up to the top's ECO. ``make`` there at commit ``4a64014`` ran the bank's
global route again, which wrote the same database, so the bank's later
stages and views stayed as they were, and it rebuilt the top from its
global route on the same tree database (``5_cts.odb`` ``1533ef3a...``). Its
swap stage stopped on an OpenSTA assertion (below) and was fixed at commit
``863979d``, from which the swap, slew and port hold stages, the
extraction, GDS and views ran. Flow files are the same at both commits
except the swap stage's. Every stage ran on 8 threads.

Swap stage fault
----------------

The closed top's swap stage stopped in its hold step:

.. code-block:: text

   [16:38:08] hold round 1: 8 endpoints below +2.0 ps, 0 cells one flavour slower, worst hold now -2.3 ps
   ... Assertion '__n < this->size()' failed.
    6# sta::Path::prevArc(sta::StaState const*) const
    9# sta::Properties::getProperty(sta::PathEnd*, ...)

The step that slows a launching register for hold read each path's start
point after asking for the setup slack of the previous register's outputs.
That query updates the required times and frees the paths found before it,
which the other steps of the stage already allow for. The step now reads
every path first. On this closed top it found eight paths.

Stages
------

.. list-table::
   :header-rows: 1

   * - Top, WNS, TNS and hold (ps)
     - Release (runs ``port-clock`` and ``view-margin``)
     - This run (``slew-repair``)
   * - global route, first reading
     - +1.8, 0, -7.8
     - +1.8, 0, -7.8
   * - global route
     - -43.2, -3,506.0, -3.0
     - +5.7, 0, -10.7
   * - detailed route
     - -30.2, -2,013.6, -6.8
     - -19.1, -187.1, -19.9
   * - ECO
     - -28.1, -124.3, +0.5
     - -31.9, -192.4, +0.6
   * - closing
     - +13.8, 0, +3.1
     - +18.7, 0, -2.3
   * - final (swap, slew and port hold stages)
     - +16.4, 0, +3.1
     - +19.5, 0, +2.1

The ECO again rerouted most nets (57,563 touched), and its hold repair cost
setup back: it read -31.9 ps on its extraction, 12.8 ps below the detailed
route. The closing stage's flavour swaps took it to +18.7 ps in three rounds
and left hold at -2.3 ps on eight endpoints. The swap stage's fixed step
mended them by taking the eight launching registers, the ingress's
``hub_desc`` flops, one flavour slower (+2.1 ps).

Sign-off
--------

``signoff run signoff/fss_top.toml --record``, whose record commit
``604bca2`` holds, with the bank's own run in ``build/signoff/fss_bank``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 224 s
   PASS  power        4 of 4 items passed, 487 s
   PASS  ir           2 of 2 items passed, 659 s
   PASS  drc          3 of 3 items passed, 1401 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fss_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off, top
     - Release 1.0 (run ``view-margin``)
     - This run
   * - setup at SS, hold at FF
     - +16.4, +3.1 ps
     - +19.5, +2.1 ps
   * - flat timing with the banks, setup and hold
     - +1.2, +3.1 ps
     - +2.2, +2.1 ps
   * - port-register skew at SS, TT and FF
     - 33.5, 23.8, 17.8 ps
     - 28.2, 18.4, 16.8 ps
   * - clock slew at TT
     - 46.1 ps
     - 47.9 ps
   * - skew over all registers, SS and FF (own check)
     - 133.0, 100.6 ps
     - 126.2, 93.6 ps
   * - hold buffers (port, shift, bank crossing, SRAM, functional)
     - 8,260 (2,900, 1,579, 1,422, 153, 2,206)
     - 7,148 (2,872, 1,468, 1,123, 15, 1,670)
   * - cell area, wire length
     - 9,189 um2, 924,110 um
     - 9,032 um2, 916,619 um
   * - static drop (VDD), power at TT
     - 1.68%, 184.2 mW
     - 1.68%, 184.0 mW
   * - RC fit on the global-route estimate, total and within 15%
     - +0.6%, 71.3%
     - +0.4%, 71.0%

An earlier run of the same layout, with the bank's report written to
another folder, failed ``levels`` ("no run of its own has judged this
GDS") and counted the banks' power as zero (51.1 mW); the bank's run was
then repeated in ``build/signoff/fss_bank``, where the top's run reads it.

The detailed route lies 38.6 ps below sign-off's +19.5 ps, outside its
30 ps margin; global route lies 13.8 ps below, within its 45 ps, where the
release's lay 59.6 ps below. Flat timing with the banks' netlists and SPEF
read setup +2.2 ps and hold +2.1 ps.

With that record committed, both levels were run with ``--release`` from
commit ``604bca2`` (the bank first, into ``build/signoff/fss_bank``):

.. code-block:: text

   fss_bank:  PASS  record       20 of 20 items passed, 0 s
   fss_bank:  SIGNOFF PASS fss_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   fss_top:   PASS  levels       1 of 1 items passed, 0 s
   fss_top:   PASS  record       21 of 21 items passed, 0 s
   fss_top:   SIGNOFF PASS fss_top: 31 passed; not applicable: frozen, antenna, faults

Not run: a build of this commit from an empty build folder. The stages
before the top's global route come from the second build of commit
``566a897``, whose inputs are the same, byte for byte. The top's closing
and later stages have been run once.
