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

The design is **not signed off**. The bank is: its second full pass gives
`SIGNOFF PASS` with every check (commit `967bca4` builds its layout; run
record `runs/fss_bank-second-pass.rst`, figures in `runs/signoff.csv`). The
top's status is given below with the run that produced each figure, and
every miss of either level stands in `signoff/pending`. Throughput figures
come from the testbench, in the CI run of the same commit.

| Target | Limit | `fss_bank` (`fss_bank-second-pass`) | `fss_top` (`fss_top-second-pass`) | State |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | +53.2 ps (sign-off) | -60.6 ps on 104 endpoints (sign-off), crossbar queues into the banks; -86.1 ps flat | bank met, top open |
| hold at FF, TT and SS, 8 ps uncertainty | slack >= 0 | +2.0 ps (sign-off) | met at sign-off; -10.7 ps flat (scan input into the first flop of a chain) | bank met, top open |
| scan shift, 100 MHz | slack >= 0 | +7.65 ns setup, +2.0 ps hold (sign-off) | met at sign-off; -9.4 ps hold flat | met at sign-off, flat open |
| clock slew at TT | 60 ps | 48.3 ps (sign-off) | met (sign-off) | met |
| port-register skew | 50 ps | 31 ps (sign-off) | 52.5 ps at SS on 106 of 1,284 port registers (sign-off) | bank met, top open |
| skew over all registers (own check) | 30 ps | 114.3 ps SS, 83.4 ps FF | 246.3 ps SS, 166.6 ps FF | open |
| SLVT share | at most 35% | 14.9% routed | 17.6% routed | met |
| outline and utilization | bank 3:2 at 50%, top 2:1 | 141.3 x 96.1 um, 53.4% routed; 146.9 x 100.4 um at 50% (derived, not built) | 430.7 x 214.7 um, 70.8% after global route | bank above 50% |
| plain channels at the top | at most 12 um | | 0.81 and 1.08 um routed | met |
| static IR drop | bank 1.0%, top 2.0% | 0.49% (sign-off) | 6.0% VDD, 6.1% VSS at the banks (sign-off) | bank met, top open |
| DRC, LVS, router check | clean | clean (sign-off) | clean (sign-off) | met |
| RC fit, nets over 20 um (own check) | 5% in total, 15% on nine in ten | +0.8% total, 61.7% within 15% | +8.3% total, 55.2% within 15% | bank total met, rest open |
| stage WNS against its margin (own check) | within margin | every stage within | floorplan, placement, global and detailed route outside | bank met, top open |
| `bench_pair_rate` | at least 1980 | | 2000 | met |
| `bench_bank_rate` | at least 990 | | 1000 | met |
| `bench_pass_latency` | at most 12 cycles | | 10 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | met |
| coverage | 90% of lines and branches | 100%, 100% | 98.9%, 98.5% | met |
| cells at synthesis | plan 23,000 and 17,000 | 23,750 | 32,806 of its own | top 1.9 times its plan, under the limits' ceiling |
| power at TT | | 33.9 mW | 178.7 mW with the four banks | |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | SIGNOFF OPEN (25 checks passed; slack, IR drop, clocks and electrical open in `signoff/pending`) | bank signed off, top not |

Closed: the specification, the protocol models, the RTL and its testbench
(every run passes, with coverage and mutants in CI), the constraints and the
technology set-up, and the bank, which is signed off with its GDS and
hand-off views. The top has a routed database, GDS, hand-off views and one
whole sign-off run. Open, each in `signoff/pending` with its figure: the
top's setup on the crossbar-to-bank paths, its static drop at the banks, its
port-register skew and its slew on cloned clock gates, flat timing, the skew
over all registers (a target of the project's own) and the RC fit per net.
The RTL is not frozen yet, because the top's timing may still call for an RTL
change; the bank and top outlines that 50% gives on the bank's final layout
are derived in the specification.

Known weaknesses: a bank releases at most one held descriptor every five
cycles, because its single release credit makes a round trip through the
merge (the design review's later findings). The top is about twice its
planned size, mostly in the tracker's 64 records, the hub queues and the
merge's release buffers. The SRAMs have typical-only views, so every figure
on an SRAM path is an estimate with a 10% derate. The bank's hold slack came
out at +2.0 ps, below the few ps that flat timing is known to lose inside a
block, and the top carries about 9,300 hold buffers, most from its clock-tree
stage.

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
