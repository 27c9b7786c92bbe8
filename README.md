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

The picture (`make picture`) shows the final database of run `runZ`, the
release build of release 1.2: the 14 SRAMs on the south edge (dark), the M7 straps, and
the flip-flops coloured by unit (output stage and packet FIFO in blue,
header FIFO orange, admission green, lookup yellow, crossbar red; other
logic grey).

Sign-off is the installed `signoff` command, which this project needs and
does not modify. Only SIGNOFF PASS is signed off. **Release 1.2 is signed
off** (section Release 1.2): two clean clones of 6866f99 (flow and design
of 0e8a202) were built side by side, `runZ` at 8 threads and `runW` at 7,
and gave one layout. `make signoff SIGNOFF_ARGS=--record` in `runZ`'s
clone ended SIGNOFF PASS and wrote runs/signoff.csv (commit 4397dc7),
plain `make signoff` in `runW`'s clone at 4397dc7 passed against that
record, and `signoff run signoff/ruse_ish.toml --release` on `runZ`, from
the working checkout at 4397dc7 with the locked limits beside it, ended
SIGNOFF PASS with 30 checks passed (record `runs/release_1_2.rst`, section 14). Release 1.1
(f15116c, section Release 1.1) stays buildable from its commit.

## Targets and results

The table gives each target against run `runZ`, the release build of
release 1.2: `make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8
NUM_CORES=8` in a clean clone of 6866f99 on an empty `build/`, which built
the design from synthesis to GDS and views, ran `signoff run
signoff/ruse_ish.toml -j 8 --record` (which wrote runs/signoff.csv) and
every own check. `runW`, the second build, gave the same layout. The run
record is `runs/release_1_2.rst`, section 14. Paths that touch an SRAM
rest on the SRAMs' typical-only timing views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Die area | <= 40,383 um2 | 40,382.7 um2 (394.632 x 102.330 um) | runZ, 6866f99, sign-off |
| Header width and SRAMs | 96 to 160 columns | 96 columns (`HEADER_COLUMNS` = 96), 12 field-map and 2 profile SRAMs in the routed netlist | runZ, 6866f99 |
| Core clock, setup at SS, routed | 943 ps, WNS >= 0 | +2.12 ps, passes (+138.8 ps at TT, +218.8 ps at FF) | runZ, 6866f99, sign-off |
| Hold, routed | >= 0 at SS, TT and FF | +11.02 ps at SS, +5.68 ps at TT, +4.03 ps at FF, both modes, passes | runZ, 6866f99, sign-off |
| Output hold | >= 0 | +85.5 ps at SS, +53.7 ps at TT, +33.4 ps at FF, passes | runZ, 6866f99, sign-off |
| Port registers from the mean arrival | 5% of the period (47.15 ps) | 39.4 ps at SS, 35.5 ps at TT, 33.2 ps at FF, passes | runZ, 6866f99, sign-off |
| Clock slew at TT | <= 60 ps | 39.9 ps, passes | runZ, 6866f99, sign-off |
| Slew, capacitance, fanout | 320 ps slew | 315.6 ps worst at SS, capacitance 13.7 of 23.0 fF at FF, passes | runZ, 6866f99, sign-off |
| Static IR drop per rail, workload power | <= 3% (18.9 mV) | VDD 2.50% (15.7 mV), VSS 2.33% (14.7 mV), estimates, passes | runZ, 6866f99, sign-off |
| Power, workload | -- | 83.57 mW (estimate): SRAMs 74.83, logic 8.74 (clock 2.74, registers 2.83, combinational 3.17); leakage 2.10 of the total | runZ, 6866f99, sign-off |
| Detailed routing | no violation | 0 after the first route, 0 after each of the three post-route routes, 0 at sign-off | runZ, 6866f99, flow and sign-off |
| DRC | no class beyond a stock block's | 0 judged markers in each of 45 draws of 88 windows (338 of 440 windows in all; the last round of four added 4), passes | runZ, 6866f99, sign-off and `--seed` draws |
| LVS | clean | no short, no open, no shape missing from the GDS: passes | runZ, 6866f99, sign-off |
| Latency, result and first beat to first output beat | <= 9 cycles | 9, also in bursts from an idle block | runZ, 6866f99, sign-off (bench) |
| Throughput, sustained workload | 100% | 100, and 100 at result lag 2 | runZ, 6866f99, sign-off (bench) |
| Cells | about 50,000 | 63,214 standard cells, 2,476 of them hold buffers and delay cells | runZ, 6866f99 |
| Starting utilization | 46% | 46.2% of the frozen core (17,767 of 38,466 um2, SRAMs and cells after synthesis) | runZ, 6866f99, floorplan |
| SLVT share of cells | <= 35% | 0.93%, 587 of 63,214 (`make check-slvt`; 57,791 RVT) | runZ, 6866f99 |
| M7 tracks lost to the grid | <= 25% | 24.48% (`make report-track-share`) | runZ, 6866f99 |
| M6 tracks lost to the grid | <= 15% | 8.65% | runZ, 6866f99 |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none, highest layer M7 (`make report-gds-layers`) | runZ, 6866f99 |
| Scan shift through every chain | 16 of 16 chains | 16 of 16 in 1,448 cycles (`make scan-shift`) | runZ and runW, 6866f99 |
| Coverage, lines and branches | >= 90% | 100% of lines (453 of 453), 99.0% of branches (202 of 204) | runZ, 6866f99, sign-off |
| Mutants caught | >= 85% of all, >= 70% of control | 28 of 30 (93.3%), 20 of 20 | runZ, 6866f99, sign-off |

## Status

Closed: the specification, the reference model, the RTL at 96 columns, the
self-checking bench (12 runs), coverage and mutants, the four-state and
reset tree checks, the seven-layer platform, the frozen floorplan and grid,
scan chains ordered by clock branch, and, on `runZ`'s routed design
(release 1.2, built from 6866f99, flow and design of 0e8a202), detailed routing, DRC, LVS, setup and
hold at every corner in both modes, output hold, port skew, clock and data
slew, IR drop, and the hand-off views with a check for each. Release 1.2
is signed off on two clean builds, `runZ` and `runW`; release 1.1 stays
buildable from f15116c. The pending list (`signoff/pending`) is empty.

Known weaknesses of release 1.2, listed and not fixed (record
`runs/release_1_2.rst`, sections 12 and 14):

* Two mutants of the admission's held look-ahead cases survive the
  sign-off's mutant check, which passes (28 of 30 caught, at least 85%
  asked): `g_case[11]`'s `any_ahead` stuck at 0 in `queue_push`, read as
  equivalent by reasoning, not proof, and `g_case[15]`'s `any_ahead`
  inverted in `ahead_up`, not traced. The bench is locked, so no test was
  added.
* The data slew at SS is 315.6 ps of the 320 ps limit
  (`place13989/A`), against 269 ps in release 1.1; the threshold
  recovery's slew guard did not stop that net's rise, which was not traced.
* DRC ran on 338 of the die's 440 windows over 45 draws, until a round of
  four added fewer than five; the other 102, most over the SRAMs and at both ends of the core,
  were not checked.
* The incremental route's movement of untouched endpoints is not bounded
  (trial B lost 15.3 ps of hold at FF on an input bus net): the rounds
  catch it, at the cost of a round (`runZ`: three rounds).
* The early hold margin is one figure for every corner and class
  (`HOLD_SLACK_MARGIN`, 5 ps); per-corner and per-class margins were
  measured but not implemented.
* A delay cell for an input-port hold placed at the driver read 3 ps worse
  than without it in a probe, which was not understood; the flow still
  places it at the flip-flop.
* Eight stops of the flow (FLW-0969, 0947, 0982, 0925, 0926, 0970, 0948
  and 0871) need a real route and have not been seen to fire.
* The tree stage's threshold recovery takes about 24 min (1,421 s in `runZ`) at 7 and 8
  threads; the hold report's table and summary disagree by one cell between
  two classes; the RVT FF views of XOR2, XNOR2 and HAxp5 in the kit come
  from a later library version, so those cells stay off the recovery.

Margins of `runZ` to know: hold at FF passes by +4.03 ps, on the scan
shift path `u_packet_fifo.g_entry[1].word[294]` to `word[293]` (SI), the
same in both modes, and setup at SS by +2.12 ps, on
`u_packet_fifo.read_select[9]` to `u_output_stage.g_main[7].group_data[47]`;
the threshold recovery spends setup down to its 2 ps margin. The worst
data slew is 315.6 ps of 320 at SS.

What the flow does after placement (records `runs/route_run8.rst`,
`runs/release_1_1.rst` and `runs/release_1_2.rst`):

* The tree stage meets clock slew before the port registers are balanced
  and hold is repaired: every register over 35 ps (slow corner, placement
  estimate) gets a leaf buffer, in clusters of at most 12 within 30 um, in
  passes until none is over; clusters with port registers are fed beside
  their leaf's driver (`flow/cts_finish.tcl`, `flow/route_clock_slew.tcl`).
  Cells off the clock network then move one threshold slower (LVT to RVT)
  where setup at SS keeps 50 ps on the placement estimate
  (`flow/vt_recovery.tcl`), ahead of the hold repair, so that the repair
  counts the slower cells. RVT is barred from synthesis and the stock
  repairs; only the recovery swaps to it. Mirroring runs only on a
  database just loaded, which gave one result at 7 and 8 threads.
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
  2 ps exit margins plus 2 ps of hold (5.6 ps of setup) for the movement
  of untouched endpoints. It then joins the first route's wires that are
  split at router-worker edges inside a pin, and routes only the nets that
  it changed; markers that stand are routed again once, and then the
  whole block from its guides, with an allowance of its own (11.5 ps of
  hold). The stage ends when every endpoint is at or over 2 ps at the
  three corners, or with an error after four rounds.
* The final stage (`flow/final_eco.tcl`) swaps thresholds for what is
  left, then moves cells toward RVT by setup slack with a 2 ps margin, each
  reading one session a corner on the committed SDC after the SPEF, as
  sign-off times it. A port register more than 40 ps after the mean clock
  arrival gets its clock buffer on SLVT, and the stage stops if the spread
  is still over 44 ps. The fill is then placed again, since the filler
  matches each cell's threshold implant, and the stage stops if setup
  or hold is under 1 ps at SS, TT or FF.

The supply stacks' V1 pairs carry M2 end-caps of 8 nm, so that scan
flip-flops may stand under them (record of `runG`, sections 1 and 2).

## Hand-off

`make views` writes, from the final database, the GDS, a LEF abstract
(signal pins on M5, supply pins on M7 at the north and south edges,
obstructions over the die), Liberty and SPEF at SS, TT and FF (each Liberty
in a session with its corner alone), the netlist with and without supply
connections, and the SDC of each mode. `make views-check` checks each view
and `make views-check-demo` shows each check failing on a damaged copy. The
views of record are `runZ`'s (release 1.2), written by its `make signoff`,
which makes them first; every view check passed on them (63,228 instances,
SPEF 64,464 nets) and every check failed on its damaged copy. `runW`'s
views are the same layout (record `runs/release_1_2.rst`, section 14). The integration notes (doc/integration.rst) give the outline, pins,
supplies, clocks, budgets, scan chains and views for the chip.

## Release 1.2

Release 1.2 is **signed off**. It recovers area and leakage, and carries
two mends found after release 1.1: the admission counts an edge's output
hold in the ready registers' look-ahead (a packet admitted right after a
held output beat could leave 10 cycles after admission), and the
functional SDC computes the scan port budgets in real numbers (471.5 and
472.5 ps, as the integration notes state; they were 471 and 472). Against
f15116c its flow adds RVT as a library barred from synthesis and the stock
repairs, a threshold recovery toward RVT in the tree stage (ahead of hold
repair) and in the final stage (judged one session a corner, then the fill
placed again), a post-route route of the changed nets alone with hold
repaired to 2 + 2 ps, mirroring only on a database just loaded, a clock
buffer on SLVT for a port register over 40 ps from the mean in the final
stage, a report of hold cells by class (`make report-hold-cells`) and the
stops' demonstrations (`make flow-stops-demo`). Its flow and design are
those of 0e8a202; the pair was built from 6866f99, which adds only
records, and the release run was made at 4397dc7, which adds the record
(runs/signoff.csv).

Two clean clones of 6866f99, each on an empty build folder, were started
together at 05:36 on one host (15 cores, 47 GB): `runZ` at 8 threads
(`make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 NUM_CORES=8`, build,
sign-off and own checks in one command) and `runW` at 7 (`make all
FLOW_THREADS=7 NUM_CORES=7`). `runZ` ended at 09:46 (4 h 10 min) and
`runW` at 09:38, both exit 0.

* **Verdict.** `signoff run signoff/ruse_ish.toml --release -j 8 --out
  build/signoff/release`, from the working checkout at 4397dc7 with
  `build/` linked to `runZ`'s build folder and the locked limits beside
  it: **SIGNOFF PASS, 30 checks passed**, lock and record among them (lock 3 of 3 items, record 21 of 21); frozen, antenna, rebuilt and levels had nothing to judge (the configuration freezes nothing, ASAP7 has no antenna rules here, no rebuilt view is listed, and no macro is a hardened block). It took 22 min 19 s beside `runW`'s sign-off.
* **Record.** `runZ`'s `make signoff SIGNOFF_ARGS=--record`: SIGNOFF PASS,
  28 passed, record not applicable (it wrote runs/signoff.csv), and every
  own check passed.
* **Second build.** `make signoff FLOW_THREADS=7 NUM_CORES=7` in `runW`'s
  clone, fast-forwarded to 4397dc7: SIGNOFF PASS, 29 passed, record compared and passed (21 of 21 figures); lock not applicable, since that clone has no locked limits beside it (the release run compared them). Its own checks passed, scan shift through 16 of 16 chains among them.
* **Both builds** give one layout: equal DEF at every stage, equal final
  netlist, and the final GDS equal under KLayout's layout compare. They
  also equal `runX`'s DEF through the first route, and `runYfx`'s
  final database (record section 14).
* **Post-route stage:** 3 rounds in each build (187, 18 and 4 delay
  cells), 0 router violations at the first route and at each round's
  route; at 8 threads 1 h 9 min 9 s and 21.7 GB (routes of 20.1, 19.6 and
  18.6 min), at 7 threads 1 h 15 min 59 s.
* **Final stage:** one port register's clock buffer went to SLVT
  (`tree_sink_buffer_7516152`, from +45.3 to +35.0 ps), spread 37.6 ps in
  the stage's reading; sign-off read 39.4 ps at SS.
* **Own checks** on `runZ`, in its `make signoff`: layout checks (track
  share, SLVT share, GDS layers, port skew) with their damaged inputs,
  scan shift through 16 of 16 chains (also on `runW`), four-state and
  reset tree checks with their planted faults; and `make views-check` and
  `make views-check-demo` on `runZ`'s views: all passed.
* **DRC draws:** sign-off's default draw and `--only drc --seed N` draws with seeds 2 to 45, four a round, 88 windows each: 338 of the 440 windows in all, none with a judged marker (every marker in rules that stock blocks break). Rounds 1 to 4 ran on `runX`'s GDS, which differs from the release layout in two cells, the later rounds on `runYfx`'s, equal to `runZ`'s; the last round added 4, so the stop rule (a round adding fewer than five) was reached. The 102 windows never drawn lie mostly over the SRAMs (50) and at both ends of the core (51).

Release 1.2's figures, from `runZ`'s sign-off (6866f99), beside release
1.1's `runS` (f15116c), against the targets of release 1.2:

| Figure | Target | Release 1.1 (`runS`) | Release 1.2 (`runZ`) |
|---|---|---|---|
| Hold buffers and delay cells | at most 3,970 | 7,945 | 2,476 (tree 2,014, global route 253, post-route 209), met |
| Cell area | at most 9,350 um2 | 9,569.7 um2 | 9,324.9 um2, met |
| Leakage, workload at SS | at most 2.29 mW, standard cells at most half of 1.1's | 2.79 mW (SRAMs 1.80, cells 0.99) | 2.10 mW (SRAMs 1.80, cells 0.30), met |
| Total power, workload at SS | below 84.89 mW | 84.89 mW | 83.57 mW, met |
| SLVT share | at most 35% | 2.14% | 0.93% (587 of 63,214; 57,791 RVT), met |
| Setup / hold, SS, TT and FF, both modes | at least +1 ps on each of two clean builds | +13.75 / +2.14 ps | +2.12 / +4.03 ps on both builds (one layout), met |
| Port registers from the mean at SS | <= 47.15 ps | 36.3 ps | 39.4 ps |
| Post-route stage wall time, 8 threads | reported | 1 h 14 min | 1 h 9 min 9 s, 3 rounds (routes of 20.1, 19.6 and 18.6 min) |
| Data slew at SS | 320 ps | 269 ps | 315.6 ps |

The attempt before it, `runX` and `runY` (7641441), built the same
layout up to the final stage but failed sign-off on one port register's
clock arrival (47.6 ps at SS against 47.15 ps); the final stage's fix of
0e8a202 followed, and was tried on `runY`'s saved database as `runYfx`
(record sections 11 and 13).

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

`flow/eco/rename_port_buffers.tcl` is the one ECO script kept from an
earlier layout: it renamed the scan port buffers of `runC`'s final
database at 4bc43f5 (record `runs/route_run2.rst`), before
`flow/cts_prepare.tcl` named them without brackets. No build since reads
it, and neither `make` nor CI runs it.
