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

The picture (`make picture`) shows the final database of run `runK`, the
release build: the 14 SRAMs on the south edge (dark), the M7 straps, and
the flip-flops coloured by unit (output stage and packet FIFO in blue,
header FIFO orange, admission green, lookup yellow, crossbar red; other
logic grey).

Sign-off is the installed `signoff` command, which this project needs and
does not modify. Only SIGNOFF PASS is signed off. **Release 1.1 (commit
bf784dc) is not signed off**: two clean clones of it were built side by
side, `runK` at 12 threads and `runL` at 8, and only `runK` passed.
`signoff run signoff/ruse_ish.toml --release` on `runK`, from the working
checkout with the locked limits beside it, ended SIGNOFF PASS with 30
checks passed, the lock check among them, and every own check passed on
it. `runL` stopped in its post-route stage (FLW-0950): after the four
rounds allowed, 4 hold endpoints at FF (-1.06 ps) and 1 at SS (-0.69 ps)
were under the 2 ps exit margin, so it has no final database and no
sign-off (record `runs/release_1_1.rst`). The post-route stage has since
been changed (record `runs/route_run9.rst`). Of its trials from saved
first routes, which are not a release, `runO` closed the stage in two
rounds, with sign-off slacks of +14.13 ps setup and +6.99 ps hold.
A second pair of clean builds, of b931fda, did not make the release:
`runQ` (8 threads) closed the post-route stage in one round and then
stopped in the final stage (FLW-0956), whose own timing read hold at FF
3.1 ps worse than one session a corner on the committed SDC, as sign-off
times it; `runR` (7 threads) was stopped by hand. The final stage now
judges one session a corner (f15116c), and a third pair of clean builds
of f15116c, `runS` and `runT`, was building when this was written (record
`runs/release_1_1.rst`, sections 8 and 9).

## Targets and results

The table gives each target against run `runK`, the release build of
release 1.1: `make all FLOW_THREADS=12 NUM_CORES=12` in a clean clone of
bf784dc on an empty `build/`, in 3 h 13 min, then `signoff run
signoff/ruse_ish.toml --record -j 12` (which wrote runs/signoff.csv) and
`signoff run signoff/ruse_ish.toml --release -j 12` from the working
checkout with `build/` linked to it. Both sign-off runs gave the same
figures. The run record is `runs/release_1_1.rst`. Paths that touch an
SRAM rest on the SRAMs' typical-only timing views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Die area | <= 40,383 um2 | 40,382.7 um2 (394.632 x 102.330 um) | runK, bf784dc, sign-off |
| Header width and SRAMs | 96 to 160 columns | 96 columns (`HEADER_COLUMNS` = 96), 12 field-map and 2 profile SRAMs in the routed netlist | runK, bf784dc |
| Core clock, setup at SS, routed | 943 ps, WNS >= 0 | +8.56 ps, passes (+189.4 ps at TT, +249.6 ps at FF) | runK, bf784dc, sign-off |
| Hold, routed | >= 0 at SS, TT and FF | +8.55 ps at SS, +4.90 ps at TT, +3.38 ps at FF, both modes, passes | runK, bf784dc, sign-off |
| Output hold | >= 0 | +60.8 ps at SS, +37.5 ps at TT, +22.7 ps at FF, passes | runK, bf784dc, sign-off |
| Port registers from the mean arrival | 5% of the period (47.15 ps) | 32.8 ps at SS, 24.2 ps at TT, 24.9 ps at FF, passes | runK, bf784dc, sign-off |
| Clock slew at TT | <= 60 ps | 35.2 ps, passes | runK, bf784dc, sign-off |
| Slew, capacitance, fanout | 320 ps slew | 276 ps worst at SS, capacitance 18.5 of 23.0 fF at FF, passes | runK, bf784dc, sign-off |
| Static IR drop per rail, workload power | <= 3% (18.9 mV) | VDD 2.71% (17.1 mV), VSS 2.57% (16.2 mV), estimates, passes | runK, bf784dc, sign-off |
| Power, workload | -- | 84.77 mW (estimate): SRAMs 74.83, logic 9.94 (clock 2.71, registers 3.27, combinational 3.96); leakage 2.78 of the total | runK, bf784dc, sign-off |
| Detailed routing | no violation | 0 after the first route, 0 after each of the two post-route routes, 0 at sign-off | runK, bf784dc, flow and sign-off |
| DRC | no class beyond a stock block's | 0 judged markers in each of three draws of 88 windows (171 of 440 windows in all), passes | runK, bf784dc, sign-off and `--seed 2`, `--seed 3` |
| LVS | clean | no short, no open, no shape missing from the GDS: passes | runK, bf784dc, sign-off |
| Latency, result and first beat to first output beat | <= 9 cycles | 9, and 9 from an idle block | runK, bf784dc, sign-off (bench) |
| Throughput, sustained workload | 100% | 100, and 100 at result lag 2 | runK, bf784dc, sign-off (bench) |
| Cells | about 50,000 | 63,995 standard cells, 3,863 of them hold buffers and delay cells | runK, bf784dc |
| Starting utilization | 46% | 46.1% of the frozen core (17,736 of 38,466 um2) | runK, bf784dc, floorplan |
| SLVT share of cells | <= 35% | 2.26%, 1,444 of 63,995 (`make check-slvt`) | runK, bf784dc |
| M7 tracks lost to the grid | <= 25% | 24.48% (`make report-track-share`) | runK, bf784dc |
| M6 tracks lost to the grid | <= 15% | 8.65% | runK, bf784dc |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none, highest layer M7 (`make report-gds-layers`) | runK, bf784dc |
| Scan shift through every chain | 16 of 16 chains | 16 of 16 in 1,448 cycles (`make scan-shift`) | runK, bf784dc |
| Coverage, lines and branches | >= 90% | 100% of lines (453 of 453), 99.0% of branches (202 of 204) | runK, bf784dc, sign-off |
| Mutants caught | >= 26 of 30, >= 14 of 20 | 30 of 30, 20 of 20 | runK, bf784dc, sign-off |

## Status

Closed: the specification, the reference model, the RTL at 96 columns, the
self-checking bench (12 runs), coverage and mutants, the four-state and
reset tree checks, the seven-layer platform, the frozen floorplan and grid,
scan chains ordered by clock branch, and, on `runK`'s routed design
(release 1.1, bf784dc), detailed routing, DRC, LVS, setup and hold at
every corner in both modes, output hold, port skew, clock and data slew,
IR drop, and the hand-off views with a check for each. The pending list
(`signoff/pending`) is empty. Open: release 1.1, which needs two clean
builds of one commit that both pass (`runL` stopped on hold after four
post-route rounds at bf784dc; `runQ` in the final stage at b931fda; the
pair `runS` and `runT` of f15116c was building when this was written).

Known weaknesses of the post-route stage, listed and not yet fixed:

* A delay cell at an input-port flip-flop sharpens the slew at its D pin
  and so raises its hold time, which the repair's own timing does not
  see, since it has no parasitics for the new nets: round 1 leaves such
  endpoints short (`runO` and `runR`: -1.64 ps at FF on 6 endpoints after
  round 1; record `runs/route_run9.rst`, section 3).
* The hold movement is not shown to be bounded: in `runO`'s second round
  an untouched endpoint near the margin moved 11.32 ps at FF against the
  11.5 ps allowed.
* The margins cost hold cells: 8,021 hold buffers and delay cells in
  `runO` and 7,945 in `runQ`, against `runK`'s 3,863.
* The route of only the changed nets is not in the flow; each round
  routes the whole block again from its guides (about 55 min).

Margins of `runK` to know: hold at FF passes by +3.38 ps, on the input
path `res_meta[122]` to `u_lookup.meta_e0[122]`, and setup at SS by
+8.56 ps, on `u_lookup.u_bridge.request_macro[4]` to
`u_lookup.u_bridge.ack_payload_core[25]`. The DRC deck ran on 171 of the
die's 440 windows over three draws; the other 269 were not checked.

What the flow does after placement (records `runs/route_run8.rst` and
`runs/release_1_1.rst`):

* The tree stage meets clock slew before the port registers are balanced
  and hold is repaired: every register over 35 ps (slow corner, placement
  estimate) gets a leaf buffer, in clusters of at most 12 within 30 um, in
  passes until none is over; clusters with port registers are fed beside
  their leaf's driver (`flow/cts_finish.tcl`, `flow/route_clock_slew.tcl`).
  In both release builds that was 103 buffers, and the port registers lay
  from -26.9 to +33.6 ps of the mean after balancing.
* The first route and every later route stop the flow on any router
  violation (`flow/route_detail_check.tcl`, `flow/route_eco.tcl`). The
  tree's non-default rules take the layer spacing on M1 to M3, where clock
  nets only reach their pins, so that a router in a later session judges
  the first route's pin-access vias as the first did.
* The post-route stage works in rounds (`flow/route_eco.tcl`,
  `flow/route_eco_extract.tcl`). Each route is extracted in a session of
  its own and timed at SS, TT and FF in one session a corner, on the
  committed SDC read after the SPEF, as sign-off reads it. A clock buffer
  goes in only where a clock pin is over 50 ps. Each round swaps
  thresholds for setup and puts delay cells in front of endpoints, to the
  2 ps exit margins plus the movement that one route from the guides
  gives an untouched endpoint near the margin (starting at 5.6 ps of setup
  and 11.5 ps of hold, raised to the largest loss measured between the
  stage's own routes). Where an endpoint has no setup room, its delay cell
  goes on the short path's own branch. The whole block is then routed
  again from its guides, and the stage stops when every endpoint is at or
  over 2 ps at the three corners, or with an error after four rounds.
* Trials of this stage (record `runs/route_run9.rst`): two clean builds
  of bf784dc to the first route, at 12 and 8 threads, gave equal first
  routes, close to `runK`'s and unlike `runL`'s. On them, `runO` (12 threads)
  closed the stage in two rounds (4,295 and 354 delay cells) with 0 router
  violations at every route: setup at SS +14.13 ps, hold at SS, TT and FF
  +15.15, +14.62 and +6.99 ps on the flow's own timing. Its first round
  left 6 input-port endpoints at FF under the margin, whose delay cell at
  the flip-flop sharpened the D pin's slew and raised its hold time, which
  the repair's own timing did not see. The 8-thread trial `runP` gave the
  same first round figure for figure. `signoff run` on `runO` read the
  same slacks as the flow's timing, so the former 0.9 ps gap on input-port
  hold is closed, and passed 28 checks, but failed the check `record` on
  cell area: 9,574.8 um2 against `runK`'s recorded 9,332.3 (2.6% more,
  from 8,021 hold cells against 3,863). A second run with `--record`, which writes the
  figures rather than comparing them, ended SIGNOFF PASS with 28 checks. `runP` was
  stopped in its second round's route when its session ended, with no
  verdict; the release pair replaces it. A
  route of the changed nets alone stops on untouched SE pins, because the
  first route splits wires at router worker edges inside the SE pin's M2
  bar; joining those splits let it end clean in a probe, but it took
  28 min with nothing to route, and it is not in the flow.
* The final stage swaps thresholds for what is left (`flow/final_eco.tcl`)
  and stops if setup or hold is under 1 ps at SS, TT or FF, timed one
  session a corner on the committed SDC read after the SPEF, as the
  post-route stage and sign-off time it (since f15116c; until then it
  timed both corners in one session on the tree stage's reference
  registers, which read hold at FF 3.1 ps worse than that on `runQ`). In
  `runK` it kept no swap.

The supply stacks' V1 pairs carry M2 end-caps of 8 nm, so that scan
flip-flops may stand under them (record of `runG`, sections 1 and 2).

## Hand-off

`make views` writes, from the final database, the GDS, a LEF abstract
(signal pins on M5, supply pins on M7 at the north and south edges,
obstructions over the die), Liberty and SPEF at SS, TT and FF (each Liberty
in a session with its corner alone), the netlist with and without supply
connections, and the SDC of each mode. `make views-check` checks each view
and `make views-check-demo` shows each check failing on a damaged copy. The
views of record are `runK`'s, written by its `make all`; every view check
passed on them (SPEF 65,226 nets) and every check failed on its damaged
copy. The integration notes (doc/integration.rst) give the outline, pins,
supplies, clocks, budgets, scan chains and views for the chip.

## Release 1.1

Release 1.1 is commit bf784dc, and it is **not signed off**, because the
second build failed. Two clean clones of
it, each on an empty build folder, were built side by side from synthesis
to GDS and views on one host, started together: `runK` at 12 threads
(`make all FLOW_THREADS=12 NUM_CORES=12`, 3 h 13 min) and `runL` at 8
(stopped with FLW-0950 after 6 h 11 min). Neither was restarted or moved
to another commit.

* **Verdict.** `signoff run signoff/ruse_ish.toml --release -j 12 --out
  build/signoff/release`, from the working checkout with `build/` linked
  to `runK` and the locked limits beside it: **SIGNOFF PASS, 30 checks
  passed**, lock and record among them. Frozen, antenna, rebuilt and
  levels had nothing to judge: the configuration freezes nothing, ASAP7
  has no antenna rules here, no rebuilt view is listed, and no macro is a
  hardened block. The release run cannot write the record, so
  runs/signoff.csv was written by the full run before it (`signoff run
  signoff/ruse_ish.toml --record -j 12`, SIGNOFF PASS, 29 passed, record
  not applicable), on the same database, and the release run compared its
  figures with it.
* **Second build.** `runL` stopped in the post-route stage with
  FLW-0950 (hold under the 2 ps exit margin after four rounds: -1.06 ps at
  FF on 4 endpoints, -0.69 ps at SS on 1); it has no final stage, views or
  sign-off. Its figures up to that point are in the run record.
* **Both builds**, worst sign-off slacks in both modes: `runK` setup
  +8.56 ps at SS, hold +8.55 / +4.90 / +3.38 ps at SS / TT / FF; `runL`
  none (no sign-off; its flow's last timing is above).
* **Worst paths of `runK`** (start to end): setup at SS
  `u_lookup.u_bridge.request_macro[4]` to
  `u_lookup.u_bridge.ack_payload_core[25]`; setup at TT and FF
  `pkt_in_tvalid` to `u_packet_fifo.g_input[7].u_input_gate.u_icg/ENA`
  (+189.4, +249.6 ps); hold at SS `pkt_in_tdata[174]` to
  `u_packet_fifo.g_input[2].group_data[46]`, at TT `pkt_in_tdata[372]` to
  `u_packet_fifo.g_input[5].group_data[52]`, at FF `res_meta[122]` to
  `u_lookup.meta_e0[122]`.
* **Hold cells:** 3,863 hold buffers and delay cells in `runK` (2,807 from
  the tree stage, 565 at global route, 384 and 107 after routing);
  4,011 in `runL` when it stopped.
* **Router violations** at each route stage: `runK` 0 after the first
  route, 0 after each of the two post-route routes, 0 at sign-off; `runL`
  0 after the first route and after each of its four post-route routes.
* **Power** of `runK` (workload, SS, estimate): 84.77 mW, of which the
  SRAMs 74.83 mW and the logic 9.94 mW (clock network 2.71, registers
  3.27, combinational 3.96); leakage 2.78 mW of the total.
* **Own checks** on `runK`: scan shift through 16 of 16 chains, four-state
  and reset tree checks with their planted faults, layout checks (track
  share, SLVT share, GDS layers, port skew) with their damaged inputs, the
  track-share and GDS-layer reports, the view checks and their damaged
  views, and the layout picture: all passed.
* **DRC draws:** sign-off's default draw and `--only drc --seed 2` and
  `--seed 3`, 88 windows each, 171 of the 440 windows in all, found no
  judged marker (`make drc-windows` lists the windows and markers of a
  draw).
* **Not run:** the other 269 DRC windows; `runL`'s final stage, views,
  sign-off and own checks; a fix for `runL`'s miss and a new pair of
  builds. FLW-0950 was seen to fire in `runL`; FLW-0969 and FLW-0957 have
  not been seen to fire.

`runG`'s pass (eea0948) was not reproduced by a second build of the same
flow inputs (hold at FF -3.27 ps), and neither build of the next flow,
`runH` and `runI`, passed (record `runs/route_run7.rst`). Since then the
tree stage buffers every clock net over 35 ps before hold repair, the
tree's rules take the layer spacing on M1 to M3, every route stops the
flow on a router violation, and the post-route stage closes in rounds
with routes from the guides (Status). Those changes were tried on
`runH`'s placement as `runJ` (record `runs/route_run8.rst`), and release
1.1 is the first clean build of them; `runK` repeats `runJ`'s figures.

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
`make picture`, `make drc-windows DRC_DIR=...` and `make drc-windows-demo`
(the windows and markers of one sign-off DRC draw, and the listing failing
on an unreadable marker line).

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
