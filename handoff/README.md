# Hand-off views

This folder holds the text views of the two signed-off levels, `fss_bank` and
`fss_top`, as chip integration reads them. Each level has its own folder:

| File | Contents |
|---|---|
| `LEVEL.lef` | abstract |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | timing views at SS, TT and FF |
| `func.sdc`, `shift.sdc` | constraints of each mode that sign-off times |
| `manifest.sha256` | sha256 of every hand-off view of the level |

`make handoff` writes these views, together with the final netlist (without
fill and taps), the GDS, the SPEF and the routed DEF, to `build/handoff/LEVEL`.
The netlist, GDS, SPEF and DEF are not committed, since the repository holds
no netlist or layout, but the manifest lists their checksums, so you can
check a build's copies with `sha256sum -c manifest.sha256` in that folder.

## How the copies differ from the flow's files

Each text view begins with one comment line that names `make handoff` and
`flow/scripts/handoff.py`. Apart from that line and the two dates below, every
view is the flow's file byte for byte.

The flow writes two dates. KLayout stamps the GDS library and every structure
with the time it was written, and OpenROAD writes the time of extraction in
the SPEF's `*DATE` line. The hand-off copy sets the GDS times (BGNLIB and
BGNSTR) to zero, as KLayout writes them with timestamps turned off, and the
SPEF date to `00:00:00 Thursday January 1, 1970`. Two streams of one bank
layout, written at different times, give the same hand-off GDS.

No view holds a path of the build. The SDC files source
`/opt/signoff/sdc.tcl` for `at_mean_arrival`, the port budgets' reference to
the mean clock arrival. That path is the sign-off install and is the same on
every machine, so it stays, and you need that file (or your own
`at_mean_arrival`) to read the constraints.

## Keeping the folder current

Sign-off's rebuilt check compares this folder with `build/handoff`. The LEF,
SDC and manifest must be equal, and Liberty figures must agree within
1% or 0.5 ps. `make handoff` never writes here. After a build has signed off,
run `make handoff-update` and commit the result with the change that caused
it.

The top's synthesis, placement and clock tree stages repeat byte for byte
(run record "Repeatability of the top's stages"). Its routing and later stages
gave the same figures in two runs of one commit but were not compared byte for
byte, so a rebuild of the top from a clean checkout may give another netlist
and layout than the one committed here. The rebuilt check of `fss_top` then
fails until the folder is refreshed from a signed-off build.

