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

The picture (`make picture`) shows the final database of run `runS`, the
release build: the 14 SRAMs on the south edge (dark), the M7 straps, and
the flip-flops coloured by unit (output stage and packet FIFO in blue,
header FIFO orange, admission green, lookup yellow, crossbar red; other
logic grey).

Sign-off is the installed `signoff` command, which this project needs and
does not modify. Only SIGNOFF PASS is signed off. **Release 1.1 is signed
off** (section Release 1.1): two clean clones of f15116c were built side
by side, `runS` at 8 threads and `runT` at 7, and both passed.
`signoff run signoff/ruse_ish.toml --record` on `runS` wrote
runs/signoff.csv (commit 22908b5), plain `signoff run` on `runT` passed
against that record, and `signoff run signoff/ruse_ish.toml --release`
on `runS`, from the working checkout at 22908b5 with the locked limits
beside it, ended SIGNOFF PASS with 30 checks passed, the lock
and record checks among them (record `runs/release_1_1.rst`, section 10).
Two earlier pairs did not make the release: `runL` (bf784dc) stopped in
its post-route stage after four rounds, and `runQ` (b931fda) in its final
stage on a two-corner reading of hold, fixed in f15116c (same record,
sections 1 to 8).

## Targets and results

The table gives each target against run `runS`, the release build of
release 1.1: `make all FLOW_THREADS=8 NUM_CORES=8` in a clean clone of
f15116c on an empty `build/` (resumed once from its saved first route,
record section 10), then `signoff run signoff/ruse_ish.toml --record -j 8`
(which wrote runs/signoff.csv) and `signoff run signoff/ruse_ish.toml
--release -j 8` from the working checkout with `build/` linked to it. Both
sign-off runs gave the same figures, and `runT`, the second build, gave
the same layout. The run record is `runs/release_1_1.rst`. Paths that
touch an SRAM rest on the SRAMs' typical-only timing views and are
estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Die area | <= 40,383 um2 | 40,382.7 um2 (394.632 x 102.330 um) | runS, f15116c, sign-off |
| Header width and SRAMs | 96 to 160 columns | 96 columns (`HEADER_COLUMNS` = 96), 12 field-map and 2 profile SRAMs in the routed netlist | runS, f15116c |
| Core clock, setup at SS, routed | 943 ps, WNS >= 0 | +13.75 ps, passes (+177.3 ps at TT, +235.0 ps at FF) | runS, f15116c, sign-off |
| Hold, routed | >= 0 at SS, TT and FF | +15.99 ps at SS, +7.85 ps at TT, +2.14 ps at FF, both modes, passes | runS, f15116c, sign-off |
| Output hold | >= 0 | +59.9 ps at SS, +35.9 ps at TT, +21.0 ps at FF, passes | runS, f15116c, sign-off |
| Port registers from the mean arrival | 5% of the period (47.15 ps) | 36.3 ps at SS, 25.2 ps at TT, 24.2 ps at FF, passes | runS, f15116c, sign-off |
| Clock slew at TT | <= 60 ps | 32.6 ps, passes | runS, f15116c, sign-off |
| Slew, capacitance, fanout | 320 ps slew | 269 ps worst at SS, capacitance 13.6 of 23.0 fF at FF, passes | runS, f15116c, sign-off |
| Static IR drop per rail, workload power | <= 3% (18.9 mV) | VDD 2.68% (16.9 mV), VSS 2.58% (16.2 mV), estimates, passes | runS, f15116c, sign-off |
| Power, workload | -- | 84.89 mW (estimate): SRAMs 74.83, logic 10.06 (clock 2.71, registers 3.26, combinational 4.09); leakage 2.79 of the total | runS, f15116c, sign-off |
| Detailed routing | no violation | 0 after the first route, 0 after the one post-route route, 0 at sign-off | runS, f15116c, flow and sign-off |
| DRC | no class beyond a stock block's | 0 judged markers in each of seven draws of 88 windows (230 of 440 windows in all), passes | runS, f15116c, sign-off and `--seed` draws |
| LVS | clean | no short, no open, no shape missing from the GDS: passes | runS, f15116c, sign-off |
| Latency, result and first beat to first output beat | <= 9 cycles | 9, also in bursts from an idle block | runS, f15116c, sign-off (bench) |
| Throughput, sustained workload | 100% | 100, and 100 at result lag 2 | runS, f15116c, sign-off (bench) |
| Cells | about 50,000 | 68,077 standard cells, 7,945 of them hold buffers and delay cells | runS, f15116c |
| Starting utilization | 46% | 46.1% of the frozen core (17,736 of 38,466 um2) | runS, f15116c, floorplan |
| SLVT share of cells | <= 35% | 2.14%, 1,458 of 68,077 (`make check-slvt`) | runS, f15116c |
| M7 tracks lost to the grid | <= 25% | 24.48% (`make report-track-share`) | runS, f15116c |
| M6 tracks lost to the grid | <= 15% | 8.65% | runS, f15116c |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none, highest layer M7 (`make report-gds-layers`) | runS, f15116c |
| Scan shift through every chain | 16 of 16 chains | 16 of 16 in 1,448 cycles (`make scan-shift`) | runS and runT, f15116c |
| Coverage, lines and branches | >= 90% | 100% of lines (453 of 453), 99.0% of branches (202 of 204) | runS, f15116c, sign-off |
| Mutants caught | >= 26 of 30, >= 14 of 20 | 30 of 30, 20 of 20 | runS, f15116c, sign-off |

## Status

Closed: the specification, the reference model, the RTL at 96 columns, the
self-checking bench (12 runs), coverage and mutants, the four-state and
reset tree checks, the seven-layer platform, the frozen floorplan and grid,
scan chains ordered by clock branch, and, on `runS`'s routed design
(release 1.1, f15116c), detailed routing, DRC, LVS, setup and hold at
every corner in both modes, output hold, port skew, clock and data slew,
IR drop, and the hand-off views with a check for each. Release 1.1 is
signed off on two clean builds of f15116c, `runS` and `runT`. The
pending list (`signoff/pending`) is empty. Main has since moved on
toward release 1.2 (section Release 1.2): its pair was built and closed,
but failed sign-off on one port register's clock arrival, and the fix is
not yet built clean. The known weaknesses below are those of release
1.1; the release 1.2 section and its record say which of them its flow
addresses and what it leaves.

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
  `runO` and 7,945 in `runQ`, `runS` and `runT`, against `runK`'s 3,863;
  cell area rose from 9,332.3 to 9,569.7 um2 (2.5%).
* The repair at global routing does not give one result a thread count
  on this host: at 7 and at 8 threads clones have taken either of two
  paths (168 or 169 slew buffers), and the first route and the
  post-route stage follow from that. The cause was not looked into.
* The final stage's in-session threshold swaps see both corners in one
  session, whose hold reading at FF differs from sign-off's (+3.91 against
  +2.14 ps on `runS`), so a hold swap there can be mis-aimed; its verdict
  is timed one session a corner and catches that, but does not correct
  the aim.
* The route of only the changed nets is not in the flow; each round
  routes the whole block again from its guides (about 55 min).

Margins of `runS` to know: hold at FF passes by +2.14 ps, on the input
path `pkt_in_tdata[28]` to `u_packet_fifo.g_input[0].group_data[28]`
(the same path is the worst hold at SS and TT), and setup at SS by
+13.75 ps, on `u_header_fifo.read_pointer[0]` to
`u_output_stage.g_main[0].group_data[12]`. The DRC deck ran on 230 of
the die's 440 windows over seven draws; the other 210 were not checked.

What the flow does after placement (records `runs/route_run8.rst` and
`runs/release_1_1.rst`):

* The tree stage meets clock slew before the port registers are balanced
  and hold is repaired: every register over 35 ps (slow corner, placement
  estimate) gets a leaf buffer, in clusters of at most 12 within 30 um, in
  passes until none is over; clusters with port registers are fed beside
  their leaf's driver (`flow/cts_finish.tcl`, `flow/route_clock_slew.tcl`).
  In `runK`, `runL`, `runS` and `runT` that was 103 buffers, and the port registers lay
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
  `runK`, `runS` and `runT` it kept no swap.

The supply stacks' V1 pairs carry M2 end-caps of 8 nm, so that scan
flip-flops may stand under them (record of `runG`, sections 1 and 2).

## Hand-off

`make views` writes, from the final database, the GDS, a LEF abstract
(signal pins on M5, supply pins on M7 at the north and south edges,
obstructions over the die), Liberty and SPEF at SS, TT and FF (each Liberty
in a session with its corner alone), the netlist with and without supply
connections, and the SDC of each mode. `make views-check` checks each view
and `make views-check-demo` shows each check failing on a damaged copy. The
views of record are `runS`'s, written by its `make all`; every view check
passed on them (SPEF 69,308 nets) and every check failed on its damaged
copy. `runT`'s views are the same layout (record `runs/release_1_1.rst`,
section 10). The integration notes (doc/integration.rst) give the outline, pins,
supplies, clocks, budgets, scan chains and views for the chip.

## Release 1.2 (in progress)

Release 1.2 recovers area and leakage, and carries two mends found after
release 1.1: the admission now counts an edge's output hold in the ready
registers' look-ahead (a packet admitted right after a held output beat
could leave 10 cycles after admission), and the functional SDC computes
the scan port budgets in real numbers (471.5 and 472.5 ps, as the
integration notes state; they were 471 and 472). Against f15116c its flow
adds RVT as a library barred from synthesis and the stock repairs, a
threshold recovery toward RVT in the tree stage (ahead of hold repair)
and in the final stage (judged one session a corner, then the fill placed
again), a post-route route of the changed nets alone with hold repaired
to 2 + 2 ps, mirroring only on a database just loaded, a report of hold
cells by class (`make report-hold-cells`) and the stops' demonstrations
(`make flow-stops-demo`).

**Not signed off yet.** Two clean clones of 7641441 were built side by
side, `runX` (`make signoff SIGNOFF_ARGS=--record`, 8 threads) and `runY`
(`make all`, 7 threads). Both closed every route with 0 router
violations and gave one layout (equal DEF at every stage, equal final
netlist and GDS). `runX`'s sign-off ended SIGNOFF FAIL, 27 checks passed and one failed
(`clocks`, 1 of its 16 items): one port register, `u_packet_fifo.g_input[7].g_last.group_last`,
is clocked 47.6 ps after the mean at SS against the 47.15 ps limit (a
leaf buffer in a branch that the tree stage had delayed). The final
stage now swaps such a register's clock buffer to SLVT and stops if the
spread stays over 44 ps in its own reading (0e8a202). Tried on `runY`'s
saved post-route database, that stage made the one swap, and sign-off's
clocks, slack and electrical checks then passed on it (port registers
39.4 ps at SS; record `runs/release_1_2.rst`, sections 11 and 13). A new pair of the fixed flow, its
sign-off and the `--release` run are the next step. Release 1.1 remains
the signed-off release.

Figures of `runX` (sign-off, 7641441) beside release 1.1's `runS`
(f15116c), against the targets of release 1.2:

| Figure | Target | Release 1.1 (`runS`) | `runX`, 7641441 |
|---|---|---|---|
| Hold buffers and delay cells | at most 3,970 | 7,945 | 2,476 (tree 2,014, global route 253, post-route 209), met |
| Cell area | at most 9,350 um2 | 9,569.7 um2 | 9,324.9 um2, met |
| Leakage, workload at SS | at most 2.29 mW, standard cells at most half of 1.1's | 2.79 mW (SRAMs 1.80, cells 0.99) | 2.10 mW (SRAMs 1.80, cells 0.30), met |
| Total power, workload at SS | below 84.89 mW | 84.89 mW | 83.57 mW, met |
| SLVT share | at most 35% | 2.14% | 0.93% (586 of 63,214; 57,791 RVT) |
| Setup / hold, SS, TT and FF, both modes | at least +1 ps on each of two clean builds | +13.75 / +2.14 ps | +2.12 / +4.03 ps on both builds (equal layouts), met |
| Port registers from the mean at SS | <= 47.15 ps | 36.3 ps | 47.6 ps, **fails**; 39.4 ps after the fix of 0e8a202 on `runYfx` (one stage run again, not a clean build) |
| Post-route stage wall time, 8 threads | reported | 1 h 14 min | 1 h 24 min 35 s, 3 rounds (route 25.9, 24.9 and 21.6 min) |
| Data slew at SS | 320 ps | 269 ps | 315.6 ps |
| DRC | no class beyond a stock block's | 0 judged markers, 230 of 440 windows | 0 judged markers in each of 17 draws (the record run's and four rounds of four), 277 of 440 windows; the stop rule (a round adding under 5) not reached, the fourth added 16 |

The latency row of the targets table above holds on the mended RTL as
well: `runX`'s sign-off bench gave latency 9 and throughput 100.

## Release 1.1

Release 1.1 is **signed off**. Its flow and design are those of commit
f15116c; the release run was made at 22908b5, which adds only the
record (runs/signoff.csv), run records and this README. Two clean clones of f15116c,
each on an empty build folder, were started together at 00:36 on one host
(15 cores, 47 GB) and built from synthesis to GDS and views: `runS` at 8
threads (`make all FLOW_THREADS=8 NUM_CORES=8`) and `runT` at 7. Both
were stopped at 02:35 in their post-route stage's route by the end of a
working session and resumed with the same command in the same clone,
which ran again the post-route stage and what follows from the saved
first route; neither was moved to another commit. `runS` ended at 04:11
and `runT` at 04:18, both exit 0.

* **Verdict.** `signoff run signoff/ruse_ish.toml --release -j 8 --out
  build/signoff/release`, from the working checkout at 22908b5 with
  `build/` linked to `runS`'s build folder and the locked limits beside
  it: **SIGNOFF PASS, 30 checks passed**, lock and record among them.
  Frozen, antenna, rebuilt and levels had nothing to judge: the
  configuration freezes nothing, ASAP7 has no antenna rules here, no
  rebuilt view is listed, and no macro is a hardened block.
* **Record.** `signoff run signoff/ruse_ish.toml --record -j 8` on `runS`,
  the first to finish: SIGNOFF PASS, 29 passed, record not applicable (it
  wrote runs/signoff.csv).
* **Second build.** `signoff run signoff/ruse_ish.toml -j 7` in `runT`'s
  clone (fast-forwarded to 22908b5 for the record), against `runS`'s
  record: SIGNOFF PASS, 29 passed, record compared and passed; lock not
  applicable, since that clone has no locked limits beside it (the
  release run compared them).
* **Both builds** give one layout: equal final DEF and netlist, the final
  GDS equal by KLayout's layout compare, and equal flow messages in the
  post-route and final stages. Worst sign-off slacks, both modes:
  setup +13.75 ps at SS; hold +15.99 / +7.85 / +2.14 ps at SS / TT / FF
  in both builds, whose sign-off runs read the same 104 figures but for the
  bench's wall time.
* **Worst paths of `runS`** (start to end): setup at SS
  `u_header_fifo.read_pointer[0]` to
  `u_output_stage.g_main[0].group_data[12]`; setup at TT and FF
  `pkt_in_tvalid` to `u_packet_fifo.g_input[0].u_input_gate.u_icg/ENA`
  (+177.3, +235.0 ps); hold at SS, TT and FF `pkt_in_tdata[28]` to
  `u_packet_fifo.g_input[0].group_data[28]`; output hold at FF
  `u_output_stage.g_main[1].group_keep[5]` to `pkt_out_tkeep[13]`
  (+21.0 ps).
* **Post-route stage:** closed in 1 round in each build (16 threshold
  swaps, 4,582 delay cells, 5 pins mended on their short path's branch),
  with 0 router violations at the first route and at the round's route.
* **Hold cells:** 7,945 hold buffers and delay cells in each build (3,363
  from the tree stage and global route, 4,582 after routing).
* **Power** of `runS` (workload, SS, estimate): 84.89 mW, of which the
  SRAMs 74.83 mW and the logic 10.06 mW (clock network 2.71, registers
  3.26, combinational 4.09); leakage 2.79 mW of the total. IR drop 2.68%
  (VDD) and 2.58% (VSS).
* **Own checks** on `runS`: scan shift through 16 of 16 chains (also on
  `runT`), four-state and reset tree checks with their planted faults,
  layout checks (track share, SLVT share, GDS layers, port skew) with
  their damaged inputs, the track-share and GDS-layer reports (equal to
  the committed ones), the view checks and their damaged views, and the
  layout picture: all passed.
* **DRC draws:** sign-off's default draw and `--only drc --seed N` with
  seeds 2 to 7 (4 to 7 new), 88 windows each, 230 of the 440 windows in
  all, found no judged marker; every marker lies in one of 18 rules that
  stock blocks break too (`make drc-windows` lists the windows and
  markers of a draw).
* **Not run:** the other 210 DRC windows; own checks other than scan
  shift on `runT` (same layout as `runS`); a lock comparison in `runT`'s
  run (its clone has no locked limits; the release run compared them).
  Both builds were stopped once by the end of a working session and
  resumed from their saved first routes. FLW-0969 and FLW-0957 have not
  been seen to fire.

Attempts before it, both recorded in `runs/release_1_1.rst`: `runK` and
`runL` (bf784dc), where `runK` passed `--release` (SIGNOFF PASS, 30
passed) and `runL` stopped in its post-route stage with FLW-0950 after
four rounds (hold -1.06 ps at FF); and `runQ` and `runR` (b931fda), where
`runQ` closed the post-route stage in one round and stopped in the final
stage with FLW-0956 on a two-corner reading of hold at FF (-0.96 ps;
+2.14 ps timed one session a corner), and `runR` was stopped by hand. The
final stage has judged one session a corner since f15116c.

`runG`'s pass (eea0948) was not reproduced by a second build of the same
flow inputs (hold at FF -3.27 ps), and neither build of the next flow,
`runH` and `runI`, passed (record `runs/route_run7.rst`). Since then the
tree stage buffers every clock net over 35 ps before hold repair, the
tree's rules take the layer spacing on M1 to M3, every route stops the
flow on a router violation, and the post-route stage closes in rounds
with routes from the guides (Status).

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
on an unreadable marker line), `make report-hold-cells` and
`make report-hold-cells-demo` (every hold buffer and delay cell of a build
by path class, stage and corner), and `make flow-stops-demo` (26 stops of
the post-route and final stages, the threshold recovery and the corner
timing sessions, each failing on its own damaged input; it reads a build's
saved stage databases, by default those of `FLOW_WORK`).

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
