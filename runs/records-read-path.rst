Records SRAM read path
======================

The clean rebuild's top signed off with setup +7.5 ps (run record "Rebuild
from a clean checkout"), and the worst path of its trial without
``optimize_mirroring`` (-258.2 ps at global route) ran from the records
SRAM's ``rd_out[32]`` through the tracker's 104-bit key compare and the pop
of the link's receive queue into ``u_rx_ready/ready``. The SRAM's clock
arrived at 632.6 ps at SS, about 140 ps after the top's registers, which
helps its write paths and takes as much from this read path.

The tracker now registers the compare in its compare cycle (commit
``8368ac6``) and drops a response with another key at the decision, as it
already dropped one of another generation. The RAM's output then reaches
only that register. A response whose key differs takes one more cycle to
leave the queue; a matching response takes as long as before.

The first form of the change loaded the register in every cycle. The RTL
testbench passed, but gate-level simulation from a random start failed two
runs in the bank's sign-off run of the same build:

.. code-block:: text

   FAIL  gatesim  20 of 24 items passed
     synth/test=timeouts: ERROR at cycle 7837 in parallel_timeouts: flow fa2b660b739c7c01b8c3505afe
       timed out although a valid response came at 7763
     synth/test=random,seed=1: ERROR at cycle 4578 in random_traffic: flow 5f1990a2cf4cf00b5fc08144c4
       timed out although a valid response came at 4442

A decision that waited for the update slot took the compare of a later RAM
read (a send) and dropped the valid response. Commit ``1b1116a`` loads the
register only in the compare cycle, and the same gate-level runs then
passed (24 of 24). The RTL testbench had not caught the fault: its test
``generation_every_entry`` makes responses wait for the slot, but its
4-cycle tick hid the dropped response. A directed test,
``response_behind_timeouts`` in run ``test=timeouts``, now makes responses
wait for the update slot behind time-outs while new flows keep the record
RAM busy with query writes and send reads. It passes on the RTL and fails
on a copy with the fault put back (14 errors, first ``descriptor 444 of
flow c9386d807270f576b07fd09ddc left with timeout, expected one of
response``), and passed on the RTL with seeds 1 to 40 and random initial
values while the faulty copy failed all 40.
