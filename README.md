# Flow state synchronizer

The flow state synchronizer sits between the packet parser and the local
state engine of each node in a clustered firewall. For every descriptor on
its two 192-bit parser streams it decides whether this node owns the flow,
whether the remote owner is already known, or whether the cluster must be
asked, and it holds a flow's descriptors in arrival order while the query is
open. The block is built on ASAP7 at 1.0 GHz as a top level, `fss_top`, with
one hardened partition, the directory bank `fss_bank`, placed four times.

![fss_top routed, with the four banks as hardened blocks (run clean-rebuild, commit a498f77)](runs/fss_top-route.png)

## Targets and results

Both levels are signed off, from a clean checkout: `make signoff
THREADS=8` at commit `a498f77` rebuilt both levels and gave `SIGNOFF PASS`
with every check at both (run `clean-rebuild`, run record "Rebuild from a
clean checkout"). The bank came out byte for byte the same as its third full
pass (run record "Bank third full pass" in `runs/`). The top is its fourth
pass's netlist and floorplan, built again from placement on, mended by the
closing, swap and port hold stages after its ECO; its flat timing with the
banks' netlists passes too. Closing run 4 (commit `ff85834`, run record "Top
closing and swap stages"), built stage by stage, had signed off the top
before; its figures stay in that record. Figures of both sign-off runs are in
`runs/signoff.csv`; every figure below names its run. Throughput
figures come from the testbench, in the CI run of the same commit. The
project's own checks that stay open are listed in `signoff/pending`.

**The RTL is frozen** as of commit `446f56f`, its last change (run record
"RTL freeze"); from here an RTL change needs a reason from a report,
a review or a failing test.

| Target | Limit | `fss_bank` (`fss_bank-third-pass`, rebuilt byte for byte in `clean-rebuild`) | `fss_top` (`clean-rebuild`, commit `a498f77`) | State |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | +70.3 ps (sign-off) | +7.5 ps (sign-off), +4.8 ps flat | met |
| hold at FF, TT and SS, 8 ps uncertainty | slack >= 0 | +3.1 ps (sign-off) | +1.6 ps (sign-off, a port path); +1.6 ps flat | met |
| scan shift, 100 MHz | slack >= 0 | met (sign-off) | met (sign-off: setup +104.2 ps, hold +1.6 ps; flat hold +3.1 ps) | met |
| clock slew at TT | 60 ps | 53.9 ps (sign-off) | 43.5 ps (sign-off) | met |
| port-register skew | 50 ps | 20.1 ps (sign-off) | 49.6 ps at SS, 45.1 ps at FF (sign-off) | met, 0.4 ps to spare at SS |
| skew over all registers, nominal arrival (own check) | 30 ps | 77.9 ps SS, 43.6 ps FF | 151.6 ps SS, 115.4 ps FF | open |
| SLVT share | at most 35% | 15.6% routed | 17.2% routed | met |
| outline and utilization | bank 3:2 at 50%, top 2:1 | 141.3 x 96.1 um, 52.6% routed, 50.1% placed | 430.7 x 214.7 um, 70.5% at global route (the flow's report, macros included) | bank above 50% routed; the 50% outlines are derived for the freeze |
| plain channels at the top | at most 12 um | | 0.81 and 1.08 um routed | met |
| static IR drop | bank 1.0%, top 2.0% | 0.40% VDD, 0.49% VSS (sign-off) | 1.71% VDD, 1.30% VSS (sign-off) | met |
| slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | met (sign-off) | met |
| DRC, LVS, router check | clean | clean (sign-off) | clean (sign-off) | met |
| RC fit, nets over 20 um (own check) | 5% in total, 15% on nine in ten | +5.7% total, 63.2% within 15% | +9.2% total, 58.5% within 15% | open |
| stage WNS against its margin (own check) | within margin | clock tree 4.2 ps outside | global route 36.6 ps and detailed route 11.0 ps outside | open |
| `bench_pair_rate` | at least 1980 | | 2000 | met |
| `bench_bank_rate` | at least 990 | | 1000 | met |
| `bench_pass_latency` | at most 12 cycles | | 10 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | met |
| coverage | 90% of lines and branches | 100%, 100% | 98.9%, 98.5% | met |
| cells at synthesis | plan 23,000 and 33,000 (ceiling 66,000 at the top) | 23,750 | 32,806 of its own | met |
| power at TT | | 33.7 mW | 177.0 mW with the four banks | |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** (29 checks passed) | both levels signed off |
| `make signoff` from a clean checkout (`clean-rebuild`, commit `a498f77`) | rebuilds and signs off | SIGNOFF PASS, byte for byte the third pass's bank | SIGNOFF PASS | met; the own checks above stay open, so the target ends in a failure |

Closed: the specification, the protocol models, the RTL (frozen) and its
testbench (every run passes, with coverage and mutants in CI), the
constraints and the technology set-up, and both levels, signed off with
their GDS and hand-off views, and `make signoff` from a clean checkout. The
closing stage takes the top's ECO database to a pass with flavour swaps on
the records SRAM's write-data paths, delay buffers before hold endpoints,
repeaters in the spine for the long nets that cross a bank near or over the
slew limit, and the clock buffer at a rail's dead end moved onto its strap;
the swap stage then settles setup on the closing stage's own extraction, and
the port hold stage mends hold on paths from and to ports, judged with one
corner loaded as sign-off judges it (physical design guide, section
"Closing, swap and port hold stages (top)"). Paths launched in a bank get
10 ps more hold target, because a bank's timing view reads its earliest
outputs about 9 ps late. Open, each in `signoff/pending` with its figure and
cause, are only checks of the project's own: the skew over all registers
against 30 ps, the RC fit per net and the stage margins (run records "Own
checks on the signed-off layouts" and "Rebuild from a clean checkout").

**`make signoff THREADS=8` from a clean checkout signs off both levels**
(run record "Rebuild from a clean checkout"). A first rebuild at `ff85834`
stopped in the top's closing stage, on 1,380 violations that a detailed
route stopped on a pin without access (`DRT-1231`) had left in the session
for the retry to count again; the routing stages now route once a session
and run again in a new one with that pin's neighbours. Its trial sign-off
also showed the ECO moving a port register behind another unit's clock gate
(now confined to its own gate) and one slew miss (now a 10% margin in the
closing stage). The second rebuild, at `a498f77`, with the clone's bank and
the top's tree and routing kept from the first, missed hold by 0.9 ps on a
port path that the two-corner swap stage had read above +2 ps, which the
port hold stage now mends; both levels then gave `SIGNOFF PASS`. The
target itself ends in a failure, because the own checks above are open.
The top does not repeat exactly: its clock-tree stage gave two cells another
orientation in one of two runs on the same inputs (`optimize_mirroring`), so
a clean checkout can give the top a tree and route that neither rebuild had,
which would need the closing stages and sign-off again.

Known weaknesses: a bank releases at most one held descriptor every five
cycles, because its single release credit makes a round trip through the
merge (the design review's later findings). The top is about twice its
planned size, mostly in the tracker's 64 records, the hub queues and the
merge's release buffers. The SRAMs have typical-only views, so every figure
on an SRAM path is an estimate with a 10% derate. Setup at the top is thin
(+7.5 ps), on the records SRAM's write-data and read-data paths, which both
run close to the cycle and follow the route of the one clock net that feeds
the SRAM's clock buffer across the SRAM: a reroute moved that clock by 77 ps.
The top's port-register skew at SS is 49.6 ps against 50 ps on the rebuilt
layout (39.0 ps on closing run 4's).
The bank's hold slack came out at +3.1 ps, below the few ps that flat timing
is known to lose inside a block, and the top carries about 9,500 hold
buffers, most from its clock-tree stage. The flow's SPEF loses the parasitics
of the clock-gate nets that timing repair cloned at the top (their names hold
a hierarchy separator), so the flow times those few nets without wires;
sign-off extracts them itself. That also moves the mean clock arrival that
the port budgets count from, so the flow reads hold on port paths about
5 ps worse than sign-off (the port hold stage mends to that reading). The detailed router reroutes most nets after
any change to a routed database, so an ECO's routing is never local here.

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
| `make route` | clock tree, routing, ECO (at the top also the closing, swap and port hold stages), extraction and GDS of both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff` | rebuilds every level and runs `signoff run` and the project's own checks (`make own-checks`); fails at the end while an own check is open |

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
