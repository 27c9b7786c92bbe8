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

**The flow at this commit is not signed off.** A second clean build of
eea0948's flow inputs, at 12 threads on another machine of the same
installation, did not reproduce `runG`'s pass: its sign-off ended SIGNOFF
FAIL on `slack`, with hold at FF at -3.27 ps on lane group 7 of the packet
FIFO's input registers. The tree stage and the post-route stage were
changed for that (see Status). Of two clean builds of the changed flow,
`runH` (12 threads) ended `signoff run --release` with SIGNOFF FAIL: 29
checks passed, the lock check among them, and `slack` failed on two hold
endpoints, -6.4 ps at FF and -2.3 ps at TT, scan inputs of the header FIFO
behind a clock buffer added after routing. `runI` (8 threads) was stopped
in the post-route stage with figures equal to `runH`'s. Release 1.1 has not
been made (record of `runH`, `runs/route_run7.rst`).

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

Open at this commit: hold on two scan inputs of the header FIFO in
`runH`, the one row of the pending list (`signoff/pending`), and so a
passing sign-off of a clean build of this flow.

Margins of `runG` to know: hold at FF passes by +0.07 ps, on the input path
`pkt_in_tlast` to `u_packet_fifo.g_input[7].g_last.group_last`, and setup
at SS by +9.1 ps. The DRC deck ran on 88 of the die's 440 windows, as
sign-off draws them; the other windows of `runG` were not checked.

Since eea0948 the tree stage gives port registers on slow clock leaves a
buffer of their own, fed beside the leaf's driver, before it balances
them and repairs hold, and the post-route stage repairs hold on the first
route's parasitics as an ECO: delay cells under 5 ps of hold, and an
incremental route of the changed nets and the scan enable nets, with no
second route of the whole block (`flow/cts_finish.tcl`,
`flow/route_eco.tcl`). In `runH` that route left 711 markers of the
router's own, most of them on the gated clock trees' first nets, which
carry a non-default rule. Sign-off's routing, DRC and LVS checks passed on
the result. After its final stage's swaps `runH` read +7.38 ps of setup
and -6.36 ps of hold (the flow's own figures), as sign-off did, and the two
hold misses stand open in `signoff/pending`. The misses that remain are
mended ahead of the final database by swaps between LVT and
SLVT cells, which change no wire (`flow/final_eco.tcl`).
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

Release 1.1 has not been made. It was to be a commit whose flow passes
sign-off, with at least +1 ps of setup and hold at every corner, in two
clean builds at different thread counts, and `signoff run --release` on
the 12-thread build. `runG`'s pass (eea0948) was not reproduced by a second
build of the same flow inputs, so the flow was changed (Status), and
neither of the two builds of the changed flow, `runH` and `runI`, gave a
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
