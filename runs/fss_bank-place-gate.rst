Bank placement gate
===================

The placement gate of the CI flow was first run on the bank's placed database
from commit ``ed85b8f`` (``scripts/place_gate.sh fss_bank
build/fss_bank/4_place.odb flow/fss_bank/func.sdc``). It failed:

.. code-block:: text

   GATE FAIL supply pin fanout3824/VDD is unconnected
   GATE FAIL supply pin fanout3824/VSS is unconnected
   ...
   [01:27:52] 54356 supply pins checked
   PLACEMENT GATE FAIL: 5178 problems

Every failing pin belonged to a buffer that ``repair_design`` or
``repair_timing`` had added after the power grid stage, whose
``global_connect`` only covered the cells present then. The placement stage
now runs ``global_connect`` before it writes ``4_place_global.odb`` and
``4_place.odb`` (commit ``d2e6d88``).

.. list-table::
   :header-rows: 1

   * - Run
     - Unconnected supply pins
     - Gate
   * - before the fix
     - 5,178 of 54,356
     - FAIL
   * - after, in a clean build (``make place-bank THREADS=4``)
     - 0
     - PASS

The clean rebuild took 5 minutes 13 seconds on 4 threads from the generated
set-up to the placed database, and gave the same placed WNS (+89.5 ps). The
gate was also seen to fail with each planted fault: a constraint on a port
that does not exist, two overlapping macros, and one cell's supply pins
disconnected. Unconstrained endpoints are left to the early sign-off run.
