# Flow state synchronizer

The flow state synchronizer sits between the packet parser and the local
state engine of each node in a clustered firewall. For every descriptor on
its two 192-bit parser streams it decides whether this node owns the flow,
whether the remote owner is already known, or whether the cluster must be
asked, and it holds a flow's descriptors in arrival order while the query is
open. The block is built on ASAP7 at 1.0 GHz as a top level, `fss_top`, with
one hardened partition, the directory bank `fss_bank`, placed four times.

![fss_top routed, with the four banks as hardened blocks](runs/fss_top-route.png)

## Targets and results

The design is **not signed off**. The bank is: its third full pass gives
`SIGNOFF PASS` with every check (commit `2d98fb3` builds its layout and
commit `7252588` gives its sign-off constraints; run record
`runs/fss_bank-third-pass.rst`, figures in `runs/signoff.csv`). The top's
fourth pass, against that bank, ends `SIGNOFF FAIL` on small misses (run
record `runs/fss_top-fourth-pass.rst`): every figure below names its run,
and every miss of either level stands in `signoff/pending`. Throughput
figures come from the testbench, in the CI run of the same commit.

| Target | Limit | `fss_bank` (`fss_bank-third-pass`) | `fss_top` (`fss_top-fourth-pass`) | State |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | +70.3 ps (sign-off) | -33.4 ps on 12 endpoints (sign-off and flat), tracker into the records SRAM's write data | bank met, top open |
| hold at FF, TT and SS, 8 ps uncertainty | slack >= 0 | +3.1 ps (sign-off) | -4.4 ps on 4 endpoints (sign-off), -14.3 ps flat, banks' query keys into the records SRAM | bank met, top open |
| scan shift, 100 MHz | slack >= 0 | met (sign-off) | hold -4.4 ps at sign-off on the same 4 endpoints; +4.3 ps flat | bank met, top open |
| clock slew at TT | 60 ps | 53.9 ps (sign-off) | 45.7 ps (sign-off) | met |
| port-register skew | 50 ps | 20.1 ps (sign-off) | 46.4 ps at FF, 36.7 ps at SS (sign-off) | met |
| skew over all registers (own check) | 30 ps | 105.6 ps SS, 60.3 ps FF | 252.0 ps SS, 178.1 ps FF | open |
| SLVT share | at most 35% | 15.6% routed | 17.3% routed | met |
| outline and utilization | bank 3:2 at 50%, top 2:1 | 141.3 x 96.1 um, 52.6% routed, 50.1% placed | 430.7 x 214.7 um, 70.5% after global route | bank above 50% routed |
| plain channels at the top | at most 12 um | | 0.81 and 1.08 um routed | met |
| static IR drop | bank 1.0%, top 2.0% | 0.40% VDD, 0.49% VSS (sign-off) | 1.71% VDD, 2.12% VSS at the north edge (sign-off) | bank met, top VSS open |
| slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | 22 pins over 320 ps at SS (sign-off) | bank met, top open |
| DRC, LVS, router check | clean | clean (sign-off) | clean (sign-off) | met |
| RC fit, nets over 20 um (own check) | 5% in total, 15% on nine in ten | +0.9% total, 60.5% within 15% | +7.2% total, 56.1% within 15% | bank total met, rest open |
| stage WNS against its margin (own check) | within margin | clock tree 4.2 ps outside | floorplan and placement 2.9 and 6.8 ps outside | open |
| `bench_pair_rate` | at least 1980 | | 2000 | met |
| `bench_bank_rate` | at least 990 | | 1000 | met |
| `bench_pass_latency` | at most 12 cycles | | 10 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | met |
| coverage | 90% of lines and branches | 100%, 100% | 98.9%, 98.5% | met |
| cells at synthesis | plan 23,000 and 17,000 | 23,750 | 32,806 of its own | top 1.9 times its plan, under the limits' ceiling |
| power at TT | | 33.7 mW | 177.0 mW with the four banks | |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | SIGNOFF FAIL (25 checks passed; beside slack, VSS drop and slew, open in `signoff/pending`, it failed on a port-skew pending row that the pass had made stale and on the record, both renewed after the run, when clocks passed and slack, IR drop and electrical stayed open) | bank signed off, top not |

Closed: the specification, the protocol models, the RTL and its testbench
(every run passes, with coverage and mutants in CI), the constraints and the
technology set-up, and the bank, which is signed off with its GDS and
hand-off views. The top has a routed database, GDS and hand-off views from
its fourth pass, which closed the second pass's crossbar-to-bank setup miss
(by a 90 ps hold budget on the bank's data inputs, which removed six hold
buffers from each of their paths inside the bank), its static drop at the
banks (a stronger M7 to M9 grid: 6.0% to 1.7% on VDD), its port-register skew
and its slew on cloned clock gates. Open, each in `signoff/pending` with its
figure: the top's setup (-33.4 ps) and hold (-4.4 ps) at the records SRAM's
write data, 2.12% drop on VSS at the north edge, 22 slew misses, flat
timing, the skew over all registers (a target of the project's own), the RC
fit per net and the stage margins. The RTL is not frozen yet, because the top
is not closed; no open item calls for an RTL change so far. The bank and top
outlines that 50% gives on the bank's final layout are derived in the
specification.

Known weaknesses: a bank releases at most one held descriptor every five
cycles, because its single release credit makes a round trip through the
merge (the design review's later findings). The top is about twice its
planned size, mostly in the tracker's 64 records, the hub queues and the
merge's release buffers. The SRAMs have typical-only views, so every figure
on an SRAM path is an estimate with a 10% derate. The bank's hold slack came
out at +3.1 ps, below the few ps that flat timing is known to lose inside a
block, and the top carries about 9,500 hold buffers, most from its clock-tree
stage. The top's third pass was stopped in its ECO (its record is with the
fourth pass's); the fourth pass was built in a build folder of its own.

## Using the repository

You need the installed tools of the machine: OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and the `signoff` command, which is the project's sign-off and which the
project does not contain. `make model` also needs `rumur` (Debian package
`rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs on every landing |
| `make model` | the two Murphi protocol models |
| `make synth` | ORFS synthesis of both levels |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make check-floorplan` | holds the placed design to its floorplan and scan targets |
| `make four-state` | the Icarus check that no control output is unknown after reset |
| `make route` | clock tree, routing, ECO, extraction and GDS of both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff run` and the project's own checks (`make own-checks`) |

Give `make` a `THREADS=N` to set the threads of each run. Results go to
`build/`, which may be a link to a cache folder.

## Documents

- `doc/specification.rst`: the specification, with structure, pipeline,
  flow control, floorplan, clocking and the main sizes
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/protocol_models.rst`: the Murphi models and what they found
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/flow.rst` and `doc/physical.rst`: the technology set-up, constraints,
  synthesis and the physical stages
- `runs/`: the table of runs and a record of each run that decided something
