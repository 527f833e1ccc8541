# Flow state synchronizer

The flow state synchronizer sits between the packet parser and the local
state engine of each node in a clustered firewall. For every descriptor on
its two 192-bit parser streams it decides whether this node owns the flow,
whether the remote owner is already known, or whether the cluster must be
asked, and it holds a flow's descriptors in arrival order while the query is
open. The block is built on ASAP7 at 1.0 GHz as a top level, `fss_top`, with
one hardened partition, the directory bank `fss_bank`, placed four times.

![fss_top placed, with the four banks as hardened blocks](runs/fss_top-place.png)

## Targets and results

The design is **not signed off**. The bank has been through one whole
`signoff run` (SIGNOFF FAIL, with every miss listed in `signoff/pending`), and
the top's first pass stopped in repair after global routing, so the top has no
routed database, GDS or sign-off run yet.

Bank figures are from its sign-off run of commit `9a56043` (the layout was
built by that commit's stage scripts just before they were committed), whose
figures stand in `runs/signoff.csv` and whose stages are recorded in
`runs/fss_bank-route.rst`. A second pass that tried to cure the clock slew is
recorded in `runs/fss_bank-clock-slew.rst`; it made setup and slew worse and
was reverted. Top figures name their
own run in `runs/`. Throughput figures come from the testbench, in the CI run
of the same commit.

| Target | Limit | `fss_bank` | `fss_top` | State |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | +34.1 ps (sign-off) | +9.4 ps placed, -123.7 ps after the tree (`fss_top-route`) | bank met, top open |
| hold at FF and SS, 8 ps uncertainty | slack >= 0 | +13.7 ps (sign-off) | -10.0 ps after the tree | bank met, top open |
| scan shift, 100 MHz | slack >= 0 | +7.63 ns setup, +13.7 ps hold | not timed after placement | bank met, top open |
| clock slew at TT (sign-off) | 60 ps | 87.8 ps on 30 of 4,103 pins | not built | open |
| placed WNS before the first full pass | within 50 ps of the period | +89.5 ps (`fss_bank-place`) | +81.2 ps with the bank's view, -139.7 ps flat before the tracker fix (`fss_top-flat-place`), +9.4 ps after it | met |
| SLVT share | at most 35% | 14.6% routed | 18.9% placed | met so far |
| outline and utilization | bank 3:2 at 50%, top 2:1 | 141.3 x 96.1 um, 54.4% routed | 430.7 x 214.7 um | bank above 50% |
| plain channels at the top | at most 12 um | | 0.8 and 1.1 um placed | met so far |
| static IR drop | bank 1.0%, top 2.0% | 0.42% | not run | bank met, top open |
| DRC, LVS, router check | clean | clean | not run | bank met, top open |
| RC fit, nets over 20 um | 5% in total, 15% on nine in ten | -20.6%, 37.3% within 15% | not routed | open |
| stage WNS against its margin | within margin | every stage within, floorplan stage unreported | not routed | open |
| `bench_pair_rate` | at least 1980 | | 2000 | met |
| `bench_bank_rate` | at least 990 | | 1000 | met |
| `bench_pass_latency` | at most 12 cycles | | 10 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | met |
| coverage | 90% of lines and branches | 100%, 100% | 98.9%, 98.5% | met |
| cells at first synthesis | plan 23,000 and 17,000 | 23,750 | 32,808 of its own | top 1.9 times its plan |
| sign-off | SIGNOFF PASS | FAIL on clock slew (pending); the `test_mode` allowance and the record row came after the run | not run | not signed off |

Closed: the specification, the protocol models, the RTL and its testbench
(every run passes, with coverage and mutants in CI), the constraints and the
technology set-up, synthesis and placement of both levels, and the bank's
routing, GDS and hand-off views. Open: the bank's clock slew, the RC fit and
the stage margins, and everything of the top after global routing.

Known weaknesses: a bank releases at most one held descriptor every five
cycles, because its single release credit makes a round trip through the
merge (the design review's later findings). The top is about twice its
planned size, mostly in the tracker's 64 records, the hub queues and the
merge's release buffers. The SRAMs have typical-only views, so every figure
on an SRAM path is an estimate with a 10% derate.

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
