# Ruse-ISH

Ruse-ISH is the internal system header builder of one 400G port group of a
chassis packet processor. For every packet it maps the forwarding result's
action class to a header profile in two 256x32 SRAMs, packs a header of 4 to
12 bytes from the 160-bit metadata with a bit-granular 160-by-96 crossbar
driven by twelve 256x64 field-map SRAMs, and prepends it to the packet on a
512-bit AXI4-Stream. Tables are written over an AHB-Lite port on a second,
asynchronous clock. The block is built flat on ASAP7 with the metal stack cut
at M7, at 1.06 GHz.

The block is built at 96 header columns with 14 SRAMs, not at the 128
columns and 18 SRAMs first planned, because 96 is the legal width nearest
the size estimate of about 50,000 cells (implementation plan, section 7).

![Routed design](runs/layout_routed.png)

The picture (`make picture`) shows the final database of run `runG`: the
14 SRAMs on the south edge (dark), the M7 straps, and the flip-flops
coloured by unit (output stage and packet FIFO in blue, header FIFO orange,
admission green, lookup yellow, crossbar red; other logic grey).

Sign-off is the installed `signoff` command, which this project needs and
does not modify. Only SIGNOFF PASS is signed off. **Run `runG` is signed
off**: one `make signoff` from a clean clone of eea0948 built it from
synthesis to GDS and views, and its sign-off ended SIGNOFF PASS with 28
checks passed (lock, frozen, antenna, rebuilt, levels and record had
nothing to judge; lock because a clean clone has no locked copy beside it)
and an empty pending list. Every own check passed on the same database.

**The flow at this commit has not been built from a clean clone.** A
second clean build of eea0948's flow inputs did not reproduce `runG`'s
pass (hold at FF at -3.27 ps), and of two clean builds of the next flow,
`runH` (12 threads) ended `signoff run --release` with SIGNOFF FAIL on two
hold endpoints (-6.4 ps at FF) behind a clock buffer added after routing,
with 711 router violations left by its post-route route (record of `runH`,
`runs/route_run7.rst`). The tree stage and the post-route stage were
changed for those causes (see Status). `runJ`, a trial of the changed flow
from `runH`'s saved placement, not a release, ended `signoff run` with SIGNOFF PASS, 29 checks passed, +8.56 ps of
setup at SS and +3.38 ps of hold at FF, its worst (record
`runs/route_run8.rst`). Release 1.1 has not been made.

## Targets and results

The table gives each target against run `runG`, the last signed-off run,
built from eea0948's flow, and its `signoff run --record`
(runs/signoff.csv). `runG` was built by `make signoff
FLOW_THREADS=12 NUM_CORES=12 SIGNOFF_ARGS=--record` in a clean clone of
eea0948 on an empty `build/`, in 3 h 37 min. The run record is
`runs/route_run6.rst`. Paths that touch an SRAM rest on the SRAMs'
typical-only timing views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Die area | <= 40,383 um2 | 40,382.7 um2 (394.632 x 102.330 um) | runG, eea0948, sign-off |
| Header width and SRAMs | 96 to 160 columns | 96 columns, 12 field-map and 2 profile SRAMs | RTL 87ddab7 |
| Core clock, setup at SS, routed | 943 ps, WNS >= 0 | +9.1 ps, passes | runG, eea0948, sign-off |
| Hold, routed | >= 0 at SS, TT and FF | +3.3 ps at SS, +5.6 ps at TT, +0.07 ps at FF, passes | runG, eea0948, sign-off |
| Output hold | >= 0 | +21.9 ps at FF, passes | runG, eea0948, sign-off |
| Port registers from the mean arrival | 5% of the period (47.15 ps) | 35.8 ps at SS, 25.4 ps at TT, 22.5 ps at FF, passes | runG, eea0948, sign-off |
| Clock slew at TT | <= 60 ps | 52.2 ps, passes | runG, eea0948, sign-off |
| Slew, capacitance, fanout | 320 ps slew | 281 ps worst at SS, capacitance 17.4 of 23.0 fF at FF, passes | runG, eea0948, sign-off |
| Static IR drop per rail, workload power | <= 3% (18.9 mV) | VDD 2.74% (17.2 mV), VSS 2.55% (16.0 mV), estimates, passes | runG, eea0948, sign-off |
| Power, workload | -- | 84.8 mW (estimate) | runG, eea0948, sign-off |
| Detailed routing | no violation | 0, passes | runG, eea0948, sign-off |
| DRC | no class beyond a stock block's | 0 in the 88 windows drawn, passes | runG, eea0948, sign-off |
| LVS | clean | no short, no open, no shape missing from the GDS: passes | runG, eea0948, sign-off |
| Latency, result and first beat to first output beat | <= 9 cycles | 9, and 9 from an idle block | bench, 87ddab7 |
| Throughput, sustained workload | 100% | 100, and 100 at result lag 2 | bench, 87ddab7 |
| Cells | about 50,000 | 66,697 standard cells, 6,653 of them hold buffers and delay cells | runG, eea0948 |
| Starting utilization | 46% | 46.1% of the frozen core | runG floorplan |
| SLVT share of cells | <= 35% | 2.20% (`make check-slvt`) | runG, eea0948 |
| M7 tracks lost to the grid | <= 25% | 24.48% (`make report-track-share`) | runG, eea0948 |
| M6 tracks lost to the grid | <= 15% | 8.65% | runG, eea0948 |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none, highest layer M7 (`make report-gds-layers`) | runG, eea0948 |
| Scan shift through every chain | 16 of 16 chains | 16 of 16 in 1,448 cycles (`make scan-shift`) | runG, eea0948 |
| Coverage, lines and branches | >= 90% | 100% of lines, 99.0% of branches | sign-off of runG |
| Mutants caught | >= 26 of 30, >= 14 of 20 | 30 of 30, 20 of 20 | sign-off of runG |

## Status

Closed: the specification, the reference model, the RTL at 96 columns, the
self-checking bench (12 runs), coverage and mutants, the four-state and
reset tree checks, the seven-layer platform, the frozen floorplan and grid,
scan chains ordered by clock branch, and, on `runG`'s routed design
(eea0948's flow), detailed routing, DRC, LVS, setup and hold at every
corner, output hold, port skew, clock and data slew, IR drop, and the
hand-off views with a check for each.

Open at this commit: two clean builds of this flow and their sign-off,
and so release 1.1. The pending list (`signoff/pending`) is empty: its one
row, `runH`'s hold misses, has nothing failing under it in `runJ`.

Margins of `runG` to know: hold at FF passes by +0.07 ps, on the input path
`pkt_in_tlast` to `u_packet_fifo.g_input[7].g_last.group_last`, and setup
at SS by +9.1 ps. The DRC deck ran on 88 of the die's 440 windows, as
sign-off draws them; the other windows of `runG` were not checked.

What the flow at this commit does after placement, and what the trial
`runJ` showed (record `runs/route_run8.rst`; `runJ` ran from `runH`'s
saved placement, stage by stage, on this host, and is not a release):

* The tree stage meets clock slew before the port registers are balanced
  and hold is repaired: every register over 35 ps (slow corner, placement
  estimate) gets a leaf buffer, in clusters of at most 12 within 30 um, in
  passes until none is over; clusters with port registers are fed beside
  their leaf's driver (`flow/cts_finish.tcl`, `flow/route_clock_slew.tcl`).
  On `runH`'s placement that was 103 buffers, and the port registers lay
  from -26.9 to +33.6 ps of the mean after balancing.
* The first route and every later route stop the flow on any router
  violation (`flow/route_detail_check.tcl`, `flow/route_eco.tcl`). The
  tree's non-default rules take the layer spacing on M1 to M3, where clock
  nets only reach their pins, so that a router in a later session judges
  the first route's pin-access vias as the first did; in `runH` those vias
  gave most of the 711 markers.
* The post-route stage works in rounds (`flow/route_eco.tcl`,
  `flow/route_eco_extract.tcl`): it extracts and times each route at SS,
  TT and FF in a second session, adds a clock buffer only where a clock pin
  is over 50 ps (then routed and extracted before any hold repair), puts
  delay cells in front of endpoints under 5 ps of hold, routes the whole
  block again from its guides, and stops when every endpoint is at or
  over 2 ps of setup and hold at the three corners, or with an error after
  four rounds. In `runJ` it added no clock buffer, 384 and then 107 delay
  cells, and its two routes ended with no violation; after the second
  round the worst slacks were +8.56 ps of setup at SS and +9.86, +7.50 and
  +4.27 ps of hold at SS, TT and FF. The incremental route of the changed
  nets alone (`ROUTE_ECO_ROUTE=incremental`) stood at 295 markers in
  `runJ`'s first round, and why was not found.
* The final stage swaps thresholds for what is left (`flow/final_eco.tcl`)
  and stops if setup or hold is under 1 ps.

The supply stacks' V1 pairs carry M2 end-caps of 8 nm, so that scan
flip-flops may stand under them (record of `runG`, sections 1 and 2).

## Hand-off

`make views` writes, from the final database, the GDS, a LEF abstract
(signal pins on M5, supply pins on M7 at the north and south edges,
obstructions over the die), Liberty and SPEF at SS, TT and FF (each Liberty
in a session with its corner alone), the netlist with and without supply
connections, and the SDC of each mode. `make views-check` checks each view
and `make views-check-demo` shows each check failing on a damaged copy. On
`runG` every view check passes (SPEF 67,931 nets). The integration notes
(doc/integration.rst) give the outline, pins, supplies, clocks, budgets,
scan chains and views for the chip.

## Release 1.1

Release 1.1 has not been made. The trial `runJ` of this commit's flow
passed sign-off (Status), but it reused `runH`'s placement and ran from
several commits, so it is not a release; the two clean builds of one
commit and `signoff run --release` on the 12-thread build are still to
come. Release 1.1 is to be a commit whose flow passes sign-off, with at least +1 ps of setup and hold at every corner, in two
clean builds at different thread counts, and `signoff run --release` on
the 12-thread build. `runG`'s pass (eea0948) was not reproduced by a second
build of the same flow inputs, so the flow was changed (Status), and
neither of the two builds of the next flow, `runH` and `runI`, gave a
passing sign-off (record of `runH`, `runs/route_run7.rst`). `signoff run --release -j 12` on `runH`'s
database, from the working checkout with the lock beside it, ended
SIGNOFF FAIL with 29 checks passed and `slack` failed; frozen, antenna,
rebuilt and levels had nothing to judge.

## Release 1.0

Release 1.0 is commit a11b3d3. One `make signoff FLOW_THREADS=14
NUM_CORES=12 SIGNOFF_ARGS=--record` from a clean clone of it, on an empty
`build/`, built run `runE` from synthesis to GDS and views in 2 h 46 min
and gave every figure in the table above. `signoff run --release` on the
same database gave SIGNOFF FAIL, with 23 checks passed and routing, drc,
lvs, slack, clocks and electrical failed. Under the release bars every
pending item fails, and routing and lvs failed only on pending rows under
which nothing failed any more (since removed).

It contains the RTL, bench and reference model, the flow and its
constraints, the seven-layer platform script, the sign-off configuration
with the locked limits, the own checks, and the hand-off views that `make
views` writes from the final database. It is not signed off. Its open items
are setup and hold on six endpoints, clock slew on 31 pins, data slew on
three nets and 16 V1.S.3 markers, each in `signoff/pending` with its
figure and cause.

## Use

The test command, which CI runs on a clean clone, is:

    .ci/run

It installs the Debian packages it needs and runs `make ci`: the bench,
coverage and mutants through `signoff`, the four-state reset check, the
reset tree check and their planted faults, the flow through global placement, `scripts/check_flow.tcl`
on the placed database and on four damaged copies, the floorplan and scan
check, and `signoff run --early` on the placed database.

Other targets: `make sim` (bench), `make lint`, `make fourstate`,
`make synth`, `make floorplan`, `make place`, `make place-report`,
`make place-check`, `make cts`, `make grt`, `make route`, `make final`
(fill and GDS), `make views`, `make views-check` and `make views-check-demo`
(hand-off views and their checks), `make check-layout` and
`make check-layout-demo` (own layout checks and their damaged inputs),
`make report-track-share` and `make report-gds-layers` (the hand-off
reports in `runs/`), `make scan-shift` (scan shift through every chain,
`SCAN_ODB` names the database), `make signoff` (the sign-off command and
every own check; `SIGNOFF_ARGS=--record` writes runs/signoff.csv),
`make picture`.

Required tools, all on the build machine: `signoff` (the sign-off command,
which judges every result here), OpenROAD with OpenROAD-flow-scripts
(`FLOW_HOME`, ASAP7 platform), Yosys with `read_slang`, Verilator, Icarus
Verilog and KLayout. The seven-layer platform is derived at build time by
`flow/platform/make_platform.tcl` from the installed ASAP7 platform; no kit
file is kept in this repository. `build/` holds every result and is not
committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `tests/` | the four-state reset check and its planted fault |
| `flow/` | ORFS configuration, SDC by mode, Tcl hooks by stage, platform script |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, design review and integration notes |
| `runs/` | run table and run records with report excerpts |
| `scripts/` | own checks and the layout picture |
