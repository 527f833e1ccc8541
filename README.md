# Flow state synchronizer

The flow state synchronizer sits between the packet parser and the local
state engine of each node in a clustered firewall. For every descriptor on
its two 192-bit parser streams it decides whether this node owns the flow,
whether the remote owner is already known, or whether the cluster must be
asked, and it holds a flow's descriptors in arrival order while the query is
open. The block is built on ASAP7 at 1.0 GHz as a top level, `fss_top`, with
one hardened partition, the directory bank `fss_bank`, placed four times.

![fss_top routed, with the four banks as hardened blocks (run slew-rounds, commit 8c78a1b)](runs/fss_top-route.png)

## Status

The RTL at this commit mends two faults of the tracker, which the top
holds:

- A last time-out could wait without bound behind responses into a slow
  bank, and while it waited no other query was retried or timed out. A
  response and a last time-out now take the update slot in turn, a response
  to the time-out's own query still goes first, and retries have a pick of
  their own, so they never wait for a time-out (run record "Time-outs behind
  responses at the update slot").
- A due retry could wait up to 24 cycles with `link_tx` free while three
  banks wrote new queries into the record memory, and up to 22 behind
  response reads. A waiting send now goes ahead of a response read, and in
  the cycle of a query write or a response read also ahead of the banks'
  queries, so a due retry waits within the interface's bound (run record
  "Send turns at the record memory").

The interface specification states the resulting bounds (section "Where
requests meet"). Each mend has tests that fail on the RTL before it and
pass now, and the bench's rates and latency are as before. Only the tracker
changed, so the bank's layout is as below.

**The top is not laid out or signed off at this RTL, so the delivered
layout still has the first fault, and the second.** The last finished
layout of the top, with its sign-off and its hand-off views in
`handoff/fss_top`, is that of commit `8c78a1b` (run `slew-rounds`), whose
RTL has both faults. The figures for `fss_top` below are that layout's.

The top's layout of this RTL (run `tracker-mends`, `make gds-top
views-top THREADS=8` at commit `1f761bf`, whose flow is this commit's) had
reached the ECO stage's detailed route when this commit was made, and has
not been repaired, closed or signed off. It placed at -13.7 ps, its tree
stage put the port registers within +34.0 ps of the mean (none over the
50 ps limit) and ended at -14.5 ps (TNS -20.5 ps), its global route had no
overflow and read -34.5 ps (TNS -135.6 ps, hold -11.0 ps), and its detailed
route left no violation and read -22.6 ps (TNS -90.9 ps, hold -19.2 ps),
against -20.6 ps for run `driver-sizing` (run record "Top laid out at the
tracker's mends"). Its global-route stage keeps the resistance-aware route
where the first route misses setup by no more than the stage's 45 ps margin
and leaves setup to the ECO stage (physical design guide, section "Routing").

The bank, built again from an empty build folder at this RTL (runs
`send-turns` and `tracker-mends`), gives the layout and hand-off views of
run `port-clock`, and with the sign-off command installed now (1.6d) it
gives **SIGNOFF PASS** (30 passed), gate-level simulation of
`test=timeouts` included, from every reseeded start.

`make signoff` builds and judges every level even when another's build or
sign-off fails, and names a level whose build stopped.

The RTL of the delivered top (commit `8c78a1b`) already mends four faults
seen at the ports: a stale answer that could end a new pending entry, queries of higher-numbered records that
could wait without bound for the link, one bank's full hold queue that
stopped both parser streams, and release bubbles that lost their cadence
behind full-rate lookups. Each has a test that fails on the RTL before the
mends and passes now, and the bench's rates and latency are as before (run
record "Four faults at the ports, and the top laid out again").

Those mends changed only the top's RTL. The bank, built again from an empty build folder
(runs `port-faults`, commit `5492769`, and `driver-sizing`, commit
`078a22a`), gave release 1.1's layout and hand-off views byte for byte and
**SIGNOFF PASS** (30 passed) with the sign-off command of that time. The top was laid out again from its RTL in
run `driver-sizing` (commit `078a22a`) and finished from its closing stage
on by the slew stage of commit `8c78a1b` (run `slew-rounds`), which aims
16 ps below the slew limit, puts repeaters on slow bank inputs near their
setup limit and mends in a second round what its own routes push over the
limit. At that commit the top gives **SIGNOFF PASS** (30 passed) with the
lock compared: setup +2.0 ps, hold +5.6 ps, and flat timing with the banks'
netlists passes (+2.0 ps setup, +4.0 ps hold). Its hand-off views in
`handoff/fss_top` are that layout's. The layout before the slew stage's
change (run `driver-sizing`, final +0.8 ps) failed sign-off on one pin's
slew and flat timing at -5.1 ps; run hold-split (commit `85ed42e`) had
failed flat timing too (run record "Four faults at the ports, and the top
laid out again").

Release 1.1 (commit `604bca2`) is the last release, with the RTL before
the port mends. Both levels gave **SIGNOFF PASS** there, with the lock
compared and with `signoff run --release`:

- `fss_bank` was built from the RTL with an empty build folder at commit
  `566a897` and is, stage for stage, the layout of release 1.0 (run
  `port-clock`). At commit `4a64014` its global route ran again after a
  change to that stage's script and wrote the same database, so its later
  stages and its hand-off views in `handoff/fss_bank` are unchanged.
- `fss_top` was built in the same build folder (run `slew-repair`, run
  record "Top on the slew-only global-route repair"). Its stages up to the
  clock tree are those of the same empty-folder build, byte for byte the
  release's. From its global route on it was rebuilt on the flow of commit
  `863979d`, whose global-route stage keeps its first, resistance-aware
  route where it meets setup and repairs only slew and capacitance on the
  placement estimate. Sign-off reads setup +19.5 ps and hold +2.1 ps, and
  flat timing with the banks' netlists passes (+2.2 ps). Its hand-off views
  are in git at that commit.

`make` at this commit rebuilds the bank's layout and a top laid out from
the present RTL. The bank's stages were built from an empty folder at this
RTL; the top's, from synthesis on, in run `tracker-mends` (commit
`1f761bf`, whose flow is this commit's) as far as detailed routing and its
extraction, and no later stage of the top has been built at this RTL. The top of commit `8c78a1b`
was built through its closing stage at commit `078a22a` and finished at
commit `8c78a1b`; it is not what `make` builds now. Release
1.1's layouts were rebuilt from an empty build folder: `make -j2 signoff
THREADS=8` in a fresh clone of commit `9e1624a`, whose flow is the
release's, wrote every stage's database,
extraction, GDS and view of both levels byte for byte as the release build
(dates in the SPEF and GDS aside), and both levels gave SIGNOFF PASS with
the lock compared (run `rebuild-1.1`, run record "Repeatability of the
top's stages", section "Release 1.1 from an empty build folder"). Release
1.0 (commit `95f7719`) is kept in git.

## Targets and results

| Target | Limit | `fss_bank` (run `port-clock`, commit `0aed41c`; the same layout in runs `port-faults`, `driver-sizing`, `send-turns` and `tracker-mends`) | `fss_top` (runs `driver-sizing` and `slew-rounds`, commit `8c78a1b`, RTL before the tracker's two mends) | State |
|---|---|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty, 5% OCV | slack >= 0 | +65.2 ps (sign-off) | +2.0 ps (sign-off) | met |
| hold at FF, TT and SS, 8 ps uncertainty | slack >= 0 | +8.4 ps (sign-off) | +5.6 ps (sign-off) | met |
| flat timing, both levels' netlists and SPEF (own check) | slack >= 0 | | setup +2.0 ps (`link_tx_ready` into `staging_data[38]`), hold +4.0 ps at FF | met |
| scan shift, 100 MHz | slack >= 0 | met (sign-off); chains shift end to end (own check) | met (sign-off); 20 chains shift end to end (own check) | met |
| clock slew at TT | 60 ps | 26.3 ps (sign-off) | 26.5 ps (sign-off) | met |
| port-register skew | 50 ps | 14.7 ps at SS (sign-off) | 35.8 ps at the worst corner (sign-off) | met |
| skew over all registers, nominal arrival (own check) | 30 ps | 71.0 ps SS, 48.8 ps FF | 166.1 ps SS, 104.7 ps FF | open |
| SLVT share | at most 35% | 17.3% routed | 18.9% routed | met |
| die area (goal) | bank 13,900 um2, top 95,000 um2 | 13,619.8 um2 (141.696 x 96.120 um), 52.6% routed | 94,780.4 um2 (441.558 x 214.650 um), cell area 9,525.4 um2 | met |
| static IR drop | bank 1.0%, top 2.0% | 0.51% (sign-off) | 1.68% (sign-off) | met |
| slew, capacitance, fanout | Liberty and SDC limits | met (sign-off) | met (sign-off) | met |
| DRC, LVS, router check | clean | clean (sign-off) | clean (sign-off) | met |
| RC fit, resistance-aware global-route estimate, nets over 20 um (own check) | 5% in total, 15% on nine in ten | +0.1% total, 67.8% within 15% | +0.2% total, 71.9% within 15% | total met, per net open |
| stage WNS against its margin (own check) | within margin | every stage within | every stage within (detailed route 22.6 ps from sign-off, margin 30; global route 14.2 ps, margin 45) | met |
| `bench_release_rate` (goal) | at least 950 | 1000 (sign-off, through the top's bench) | 1000 (sign-off) | met |
| `bench_pair_rate` | at least 1980 | 2000 | 2000 | met |
| `bench_bank_rate` | at least 990 | 1000 | 1000 | met |
| `bench_pass_latency` | at most 12 cycles | 10 | 10 | met |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (sign-off) | 29 of 30, 19 of 20 (sign-off; the same at this RTL, function checks of `signoff run`) | met |
| coverage | 90% of lines and branches | 100%, 100% (sign-off) | 98.9%, 98.5% (sign-off; 99.0%, 98.5% at this RTL, function checks) | met |
| cells at synthesis | plan 23,000 and 33,000 (ceiling 66,000 at the top) | 24,252 | 39,901 of its own | met |
| hold buffers (report) | | 1,899: 96 port, 432 shift, 359 SRAM, 1,012 functional | not counted for this layout (release 1.1: 7,148: 2,872 port, 1,468 shift, 1,123 bank crossing, 15 SRAM, 1,670 functional) | |
| power at TT | | 33.2 mW | 185.3 mW with the four banks | |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (and with `--release`); again at commit `5492769` (30 passed); at this RTL, with signoff 1.6d, **SIGNOFF PASS** (30 passed) | **SIGNOFF PASS** at commit `8c78a1b` (30 passed), on the RTL before the tracker's two mends, with the sign-off command of that time; not laid out or signed off at this RTL | met at the bank, open at the top |

Figures of both sign-off runs are in `runs/signoff.csv`, and each stage's
figures in `runs/runs.csv`. Throughput figures come from the testbench,
which CI runs on every landing. Open items of the project's own checks stand
in `signoff/pending` with their figures and causes.

Closed: the specification and its review, the protocol models, the RTL and
its testbench (every run passes, with coverage and mutants in CI), the
constraints and the technology set-up, the bank's layout at the present
RTL, signed off with the sign-off command installed now, and the top's at
the RTL before the tracker's two mends, with their hand-off views in
`handoff/` (checked by sign-off's rebuilt check), and the flow, whose
generic stages name nothing of this design (flow guide, section "Reusing
the flow for a new block"). Every stage of the bank repeats byte for byte,
routing, ECO and views included, on a newly set-up machine too, and so did
every stage of the top on the flow of release 1.1, from synthesis to its
views (run record "Repeatability of the top's stages"); the top's flow at
this commit has not been run twice.

Open: the top's layout and sign-off at the present RTL, whose run at this
commit's flow (run `tracker-mends`) has been routed without violation but
not yet repaired, closed or signed off (run record "Top laid out at the
tracker's mends").
Also open, each with its figure and cause in `signoff/pending`: skew over all
registers against the project's 30 ps, and the RC fit's per-net share. The
RC fit stands after three changes to the pre-route estimate (run record
"Wire RC by layer"). The top's stages now lie within their margins of
sign-off (run `slew-rounds`: detailed route 22.6 ps below, margin 30 ps),
because sign-off reads +2.0 ps where release 1.1 read +19.5 ps; release
1.1's detailed route lay 38.6 ps below, after four global-route repairs
(run record "Global-route repair at the top"). The top's clock tree
is not yet a designed trunk. Two trunks were tried at the tree and
global-route stages: the second, with equal stages on every branch, took the
top's own skew from 65.9 to 36.9 ps at SS and 38.8 to 29.0 ps at FF, but
hold buffers on two link input ports made global route read -14.5 ps (run
records "Designed clock trunk at the top, first trial" and "Designed clock
trunk at the top, second trial"). The third puts the registers at input
ports on taps of their own, aimed 8 ps ahead of the mean at FF where no port
net ties them to an output register; it met setup at the tree stage and read
+6.2 ps at the first global route and -14.6 ps at detailed route, against
+1.8 and -19.1 ps for the release tree (run record "Designed clock trunk at
the top, third trial"). Taken into the flow at commit `5fca8ad` and through
every stage (run `trunk-flow`, run record "Designed clock trunk at the top,
in the flow"), it reached the ECO at -14.3 ps, where the release tree reads
-31.9 ps, but sign-off failed on two pins' slew (355.9 ps against 320 ps on
a 146 um wire, whose driver the slew stage can only make stronger) and one
hold endpoint (-0.55 ps, after the slew stage's routes), and flat timing
read -5.4 and -8.1 ps on bank crossings. The next commit took it out of the
flow again; what it needs is a repeater step in the slew stage, a hold
reading after that stage's routes and more margin on bank crossings. In the bank, a tree built per clock-gate domain took the skew over
all registers from 71.0 to 47.4 ps at SS through routing and ECO (run record
"Bank tree by clock-gate domain, trial"); it moves the bank's view window
23 ps later, so it enters the flow only with a rebuilt top. The bank's own
skew is a floor under the top's, and clocking the banks later costs the
bank-output paths, the top's worst.

## Release 1.1

Release 1.1 is commit `604bca2`, signed off as above; release 1.0 is commit
`95f7719`, with the same bank and the top of run `view-margin`. `make
handoff` writes for each level into `build/handoff/LEVEL`: the GDS (SRAMs as
empty cells), the routed DEF, the abstract LEF, Liberty views at SS, TT and
FF, the netlist without fill and taps, the SPEF, the SDC of each mode
(`func.sdc`, `shift.sdc`) and a manifest of checksums. The text views (LEF,
Liberty, SDC and the manifest) are committed in `handoff/fss_top` and
`handoff/fss_bank`, and sign-off's rebuilt check compares them with a
rebuild. The integration notes tell the chip team how to use them.

Known weaknesses:

- The top's tree is the builder's H-tree on the register net, with the clock
  gates' subtrees, the banks and the port registers' leaves balanced
  afterwards, not a designed trunk. In the layout in `handoff/fss_top` (run
  `slew-rounds`) its skew over all registers is 166.1 ps at SS, against the
  project's 30 ps; the port registers, on which the port budgets depend, are
  within 35.8 ps of the mean at the worst corner (limit 50 ps).
- The top's setup slack at sign-off is +2.0 ps and its hold slack +5.6 ps,
  against +19.5 and +2.1 ps at release 1.1. Hold is left to the ECO stage,
  whose repair reroutes most nets and costs setup (-60.2 ps after it) that
  the closing stage then recovers by flavour swaps and stronger drivers.
- The pre-route estimate matches the extraction in total at both levels, but
  only about 68% of nets lie within 15% of it, against 90%.
- The timing views give one setup figure for each input, taken at a sharp
  edge and without the early derate on the block's clock. Flat timing read
  paths into a bank's inputs up to 35 ps worse than the views did, and
  63.7 ps worse behind a 269 ps edge. The top's closing stage keeps a margin
  for that on every bank input, and its slew stage puts repeaters on bank
  inputs over 150 ps of slew within 100 ps of their setup limit; flat timing
  then passes by 2.0 ps, on a path that ends at the top's own registers. The top's own views are written the same
  way: two of its inputs read 21 to 23 ps less setup and hold through the
  views than with the derates, so the chip must allow about 25 ps more at
  each input of `fss_top`, or time flat (integration notes, section
  "Views"). Writing the views from a derated analysis would change the
  bank's views and rebuild the top, and was not done.
- A drain still closes a bank to new descriptors, for about n + 5 cycles for
  n held descriptors with its stream free (the specification states it as
  the one exception besides directory writes). A backlog alternating between
  streams waits at its queue's head while the head's stream is full (design
  review C2, not tested).
- The SRAMs have typical-only views and no layout, so every figure on an
  SRAM path is an estimate with a 10% derate, and DRC and LVS stop at their
  pins.
- The bank's surviving mutant (its output register's clock gate held open)
  and both of the top's change nothing at the top's ports that a test can
  see. A free-slot bit of bank 3's hold queue held at 0 matters only with
  slots 0 to 237 all in use, and the 40-slot ready threshold stops the fill
  at about 232. The tracker's `expire_timeout` held at 0 in its state update
  leaves only the message's state field stale on a time-out, which a bank
  never reads, because a time-out's verdict is fixed.
- The flat timing check counts only drivers with a load among those without
  parasitics, and its 2% share allows about 3,400 of them at the top.
- The bank's query register still takes the lowest-numbered waiting entry.
  Port traffic built to keep lower entries opening again delayed the highest
  entry's query by at most 3 cycles on `link_tx` in 528 trials, because
  ended entries come back more slowly than the register drains, so no test
  covers the order.
- `response_behind_timeouts` expects every flow of its unanswered set to
  end by time-out, while the interface's decision table also allows "not
  resolved" for a flow that finds its bank's pending entries all in use.
  It passes with 40 of 40 seeds and from every start of gate-level
  simulation at this RTL, but a change in the tracker's timing could make it
  fail where the block meets the interface.
- The update slot gives one time-out for each response into a slow bank, so
  with all responses going to a bank kept busy by installs, time-outs are
  served about once every 12 cycles. At a higher rate of unanswered flows
  the link, at one transfer every 3.5 cycles, is the limit, and retries came
  up to 160 cycles apart.
- The message-protocol model decides a response in one step, so it does not
  model the tracker's record read and decision apart, where the stale-answer
  fault lay.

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
| `make route` | clock tree, routing, ECO (at the top also the closing, swap, slew and port hold stages), extraction and GDS of both levels |
| `make handoff` | GDS, DEF, LEF, Liberty by corner, netlist, SPEF and the SDC of every mode of both levels, with a checksum manifest, in `build/handoff` |
| `make handoff-update` | copies the text views of a signed-off build into `handoff/`, which sign-off's rebuilt check compares |
| `make hold-buffers` | counts each routed level's hold buffers by class into `build/LEVEL/reports/hold_buffers.txt` |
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
