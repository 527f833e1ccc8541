# Flow state synchronizer

The flow state synchronizer sits between the packet parser and the local
state engine of each node in a clustered firewall. For every descriptor on
its two 192-bit parser streams it decides whether this node owns the flow,
whether the remote owner is already known, or whether the cluster must be
asked, and it holds a flow's descriptors in arrival order while the query is
open. The block is built on ASAP7 at 1.0 GHz as a top level, `fss_top`, with
one hardened partition, the directory bank `fss_bank`, placed four times.

![fss_top routed, with the four banks as hardened blocks, the last signed-off top (run clean-rebuild, commit a498f77; the RTL before the one-per-cycle release)](runs/fss_top-route.png)

## Targets and results

The RTL changed after its freeze for two reasons from reviews and reports
(run record "RTL freeze", section "Changes after the freeze"): a bank now
releases its held descriptors at one per cycle instead of one every five
(design review finding L6, run record "Release at one descriptor per
cycle"), and the tracker registers its key compare behind the records SRAM
(run record "Records SRAM read path"). Both levels were laid out again from
that RTL in one clone, run `release-rebuild`:

- `fss_bank` gives **SIGNOFF PASS** (29 checks, lock compared), first on its
  layout of commit `f747693` and then rebuilt at commit `b58d697` with the
  flow's later fixes, the per-layer RC factors and the deterministic
  mirroring pass (run `bank-fitted-rc`, run record "Rebuild with the
  one-per-cycle release"); the table gives the second.
- `fss_top` is **not signed off** with this RTL. Its release queues add 3,216
  flip-flops to the hub; with the hub at 70 um the crossbar's queues were
  pushed west and global routing read -388.8 ps before repair, so the hub
  was widened to 80 um (commit `67a6093`); that layout placed at +11.5 ps,
  read -88.2 ps after the tree and -223.8 ps at global route before repair
  and -39.6 ps after setup repair, and its global-route stage was still
  repairing hold when the run was stopped for this landing (run record
  "Rebuild with the one-per-cycle release", which names the causes by class
  and the next changes).
- The last signed-off top is the RTL before these changes: `SIGNOFF PASS` in
  run `clean-rebuild` (commit `a498f77`, run record "Rebuild from a clean
  checkout"), with setup +7.5 ps, hold +1.6 ps and flat timing met. Its
  figures stand in that record and in the table's last column.

| Target | Limit | `fss_bank` (`bank-fitted-rc`, commit `b58d697`; pictures `runs/fss_bank-place.png`, `runs/fss_bank-route.png`) | `fss_top` at the present RTL (`release-rebuild`, commit `67a6093`; placed picture `runs/fss_top-place-release.png`) | `fss_top`, RTL before the release change (`clean-rebuild`, `a498f77`) | State |
|---|---|---|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | +71.7 ps (sign-off) | -223.8 ps at the first global-route reading (flow), not routed | +7.5 ps (sign-off), +4.8 ps flat | bank met, top open |
| hold at FF, TT and SS, 8 ps uncertainty | slack >= 0 | +10.1 ps (sign-off) | -87.7 ps at the first global-route reading (flow) | +1.6 ps (sign-off), +1.6 ps flat | bank met, top open |
| scan shift, 100 MHz | slack >= 0 | met (sign-off); chains shift end to end (own check) | not run | met (sign-off) | bank met |
| clock slew at TT | 60 ps | 36.6 ps (sign-off) | not run | 43.5 ps (sign-off) | bank met |
| port-register skew | 50 ps | 15.6 ps at SS (sign-off) | not run | 49.6 ps at SS (sign-off) | bank met |
| skew over all registers, nominal arrival (own check) | 30 ps | 68.2 ps SS, 48.1 ps FF | not run | 151.6 ps SS, 115.4 ps FF | open |
| SLVT share | at most 35% | 17.3% routed | not run | 17.2% routed | bank met |
| die area (goal) | bank 13,900 um2, top 95,000 um2 | 13,619.8 um2 (141.696 x 96.120 um), 52.6% routed | 94,780 um2 (441.558 x 214.650 um) | 92,450.6 um2 | met |
| static IR drop | bank 1.0%, top 2.0% | 0.40% VDD, 0.51% VSS (sign-off) | not run | 1.71% VDD, 1.30% VSS (sign-off) | bank met |
| slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | not run | met (sign-off) | bank met |
| DRC, LVS, router check | clean | clean (sign-off) | not run | clean (sign-off) | bank met |
| RC fit, global-route estimate, nets over 20 um (own check) | 5% in total, 15% on nine in ten | +0.1% total, 68.6% within 15% (fitted layer values) | not run | +16.5% total, 50.1% within 15% | open |
| stage WNS against its margin (own check) | within margin | every stage within | not routed | global route 36.6 ps and detailed route 11.0 ps outside | bank met, top open |
| `bench_release_rate` (goal) | at least 950 | 1000 (sign-off, through the top's bench) | 1000 (testbench, CI) | 200 | met |
| `bench_pair_rate` | at least 1980 | 2000 | 2000 | 2000 | met |
| `bench_bank_rate` | at least 990 | 1000 | 1000 | 1000 | met |
| `bench_pass_latency` | at most 12 cycles | 10 | 10 | 10 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (sign-off) | met in CI | 28 of 30, 19 of 20 | met |
| coverage | 90% of lines and branches | 100%, 100% (sign-off) | met in CI | 98.9%, 98.5% | met |
| cells at synthesis | plan 23,000 and 33,000 (ceiling 66,000 at the top) | 24,252 | 39,180 of its own | 32,806 of its own | met |
| power at TT | | 33.3 mW | not run | 177.0 mW with the four banks | |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** | not reached | **SIGNOFF PASS** | bank signed off; top open at the present RTL |

Figures of the bank's sign-off run are in `runs/signoff.csv`. Throughput
figures come from the testbench, which CI runs on every landing. Open items
of the project's own checks stand in `signoff/pending` with their figures
and causes.

Closed: the specification and its review, the protocol models, the RTL and
its testbench (every run passes, with coverage and mutants in CI), the
constraints and the technology set-up, the bank at the present RTL with its
hand-off views in `handoff/fss_bank` (checked by sign-off's rebuilt check),
and the flow, whose generic stages now name nothing of this design (flow
guide, section "Reusing the flow for a new block"); its bank placement came
out byte for byte the same after that change. The top's clock-tree
stage does not repeat run to run because of `optimize_mirroring`; a
database-order mirroring pass repeated exactly in trials, and the top's
timing had rested on one clock net's route round the records SRAM (run
record "Repeatability of the top's stages"). The mirroring pass and the
per-layer RC factors (run record "Wire RC by layer") are in the flow now and
take effect at the next full rebuild.

Known weaknesses: the top at the present RTL is not signed off, and its
hub is crowded by the release queues. A drain still closes a bank to new
descriptors, for about n + 5 cycles for n held descriptors with its stream
free (the specification states it as the one exception besides directory
writes), and a backlog alternating between streams waits at its queue's head
while the head's stream is full (design review C2, not tested). The SRAMs
have typical-only views, so every figure on an SRAM path is an estimate with
a 10% derate. The layouts in the table were built before the flow's stages
learned to keep the parasitics of clock-gate nets that timing repair cloned
at the top and to read the SPEF ahead of the SDC as sign-off does (physical
design guide, section on extraction); the next rebuild takes those, the
shared global-route layer settings and the three-flavour filler list.
The bank's surviving mutant (its output register's clock gate held open) and
two of the last top draw's (a tracker state that only a response reads, and
one free-slot bit that only a near-full hold queue reaches) change nothing
at the top's ports that a test can see; the RTL testbench had also missed a
tracker fault that gate-level simulation caught, now covered by
`response_behind_timeouts`. The detailed router reroutes most nets after any
change to a routed database, so an ECO's routing is never local here.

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
| `make handoff` | GDS, DEF, LEF, Liberty by corner, netlist, SPEF and the SDC of every mode of both levels, with a checksum manifest, in `build/handoff` |
| `make handoff-update` | copies the text views of a signed-off build into `handoff/`, which sign-off's rebuilt check compares |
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
  synthesis and the physical stages, and how a new block reuses the flow
- `doc/integration.rst`: the integration notes for the chip team
- `runs/`: the table of runs and a record of each run that decided something
