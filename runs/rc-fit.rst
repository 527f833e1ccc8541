Wire RC by layer
================

The flow scales the kit's wire capacitance by one factor, 1.26, on every
layer and on the placement estimate. The RC fit check now builds the
global-route estimate as the flow does (the set-up's layer values, signals
from M2 and clocks from M4, a layer adjustment of 0.25) on the final layout
with its routing taken out in memory, and judges that estimate against the
extraction; the placement estimate is printed beside it. On the clean
rebuild's layouts (run record "Rebuild from a clean checkout", commit
``a498f77``), nets over 20 um:

.. list-table::
   :header-rows: 1

   * - Level
     - Placement estimate, factor 1.26
     - Global route, factor 1.26
     - Global route, fitted layers
   * - ``fss_bank`` (3,960 nets)
     - +5.7%, 63.2% within 15%
     - +15.5%, 51.9%
     - +0.0%, 70.4%
   * - ``fss_top`` (8,934 nets)
     - +9.2%, 58.5%
     - +16.5%, 50.1%
     - +1.3%, 72.7%

The fitted values come from a nonnegative least-squares fit of each routed
net's extracted capacitance and resistance on its routed length per layer
(and its vias, for resistance), over the 12,510 signal nets over 20 um of
both levels. A fit on the global route's own lengths agreed within 3% on
every layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit C (fF/um)
     - Fitted C, ratio to the kit
     - Kit R (ohm/um)
     - Fitted R, ratio to the kit
     - Metal (um)
   * - M2
     - 0.1845
     - 0.961 (kit kept)
     - 46.23
     - 0.642 (kit kept)
     - 136,905
   * - M3
     - 0.1540
     - 1.139
     - 36.33
     - 0.861 (kit kept)
     - 169,789
   * - M4
     - 0.1894
     - 1.074
     - 20.31
     - 0.888 (kit kept)
     - 192,515
   * - M5
     - 0.1716
     - 1.153
     - 19.30
     - 0.984 (kit kept)
     - 125,507
   * - M6
     - 0.1761
     - 1.134
     - 11.86
     - 1.001
     - 104,989
   * - M7
     - 0.1470
     - 1.265
     - 12.53
     - 0.998
     - 37,079

Where a fit lies below the kit, the kit's value is kept: M2's capacitance
(about +0.8% on the total at each level) and the resistance of M2 to M5,
whose estimate therefore reads high by 56%, 16%, 13% and 2%. The fitted
factors (M2 1.00, M3 1.14, M4 1.07, M5 1.15, M6 1.13, M7 1.27) are in the
flow's settings since the landing after this record, and take effect at the
next full rebuild, since every stage of both levels runs again when they
change; the bank was rebuilt with them at commit ``b58d697``
(run ``bank-fitted-rc``): its global-route estimate then read +0.1% in total
and 68.6% of 4,002 nets within 15%, and its global-route stage +51.1 ps
against +33.0 ps with 1.26, 20.6 ps from the sign-off WNS of +71.7 ps.

No set of layer values reaches 90% of nets within 15%: with each net's own
routed length per layer the best fit gets about 78%, so the spread net by
net comes from the neighbouring wires' density and the routes' detours,
which no pre-route estimate knows. The per-net target stays open.
