# Ruse-ISH

Ruse-ISH is the internal system header builder of one 400G port group of a
chassis packet processor. For every packet it maps the forwarding result's
action class to a header profile in two 256x32 SRAMs, packs a header of 4 to
12 bytes from the 160-bit metadata with a bit-granular 160-by-96 crossbar
driven by twelve 256x64 field-map SRAMs, and prepends it to the packet on a
512-bit AXI4-Stream. Tables are written over an AHB-Lite port on a second,
asynchronous clock. The block is built flat on ASAP7 with the metal stack cut
at M7, at 1.06 GHz.

![Placed design](runs/layout_placed.png)

The picture, made by `make picture` (`scripts/layout_picture.py`), shows the
placed design of run `place_run4`: the 14 SRAMs on the
south edge (dark), the M7 straps, and the flip-flops coloured by unit (output
stage and packet FIFO in blue, header FIFO orange, admission green, lookup
yellow, crossbar red; unnamed logic grey).

## Targets and results

The table gives each target of the specification against the latest
measurement. Placement figures are at SS with placement parasitics and ideal
clocks, and clock tree figures are from run `route_run1` (sources of
f023ab6) with the tree built and placement parasitics. Nothing here is
routed in detail or signed off yet.

The outline that the 46% starting utilization gives is the basis for RTL
freeze: a die of 394.8 x 102.3 um (core 392.6 x 98.0 um, from 1.08 to
393.71 um across and 2.16 to 100.17 um up), with the 14 SRAMs along the
south edge.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, WNS >= 0 (placement: >= -47 ps) | -35.8 ps (TNS -1,199 ps, 54 endpoints) after placement | place_run4, sources of 6d9bf86 |
| Fabric clock, setup at SS | 2.5 ns | +805 ps after placement | place_run4, sources of 6d9bf86 |
| Core clock, setup at SS after the tree | 943 ps, WNS >= 0 | -43.8 ps (TNS -2,870 ps, 104 endpoints, all in the packet FIFO's leading-run chain) | route_run1, f023ab6 |
| Hold at FF after the tree | >= 0 | -38.3 ps on 112 endpoints, all but a few scan `SI` pins, after 12,806 hold buffers | route_run1, f023ab6 |
| Port registers from the mean clock arrival | within 5% of the period (47 ps) | 73.7 ps at SS, 54.0 ps at FF: **missed** (-32.3 to +35.8 ps in the tree trial on place_run4) | route_run1, f023ab6; clock tree record |
| Hold at FF, SS and FF after routing | >= 0 | not measured (detailed routing is not finished, see below) | |
| Latency, result and first beat to first output beat | <= 9 cycles | 9 (`bench_latency_cycles`) | bench, `make sim` |
| Throughput, sustained workload | 100% | 100 (`bench_throughput_pct`), 100 at result lag 2 | bench, `make sim` |
| Cells | about 50,000 | 58,659 at synthesis, 62,623 placed (place_run4), 75,732 after the tree with hold buffers (route_run1) | sizing record, runs above |
| Starting utilization | 46% | 46.4% after placement (46.0% at the floorplan) | place_run4, sources of 6d9bf86 |
| SLVT share of cells | <= 35% | 1.78% after global routing (`make check-slvt`) | route_run1, f023ab6 |
| M7 tracks lost to straps | <= 25% | 24.48% (`make check-tracks`) | route_run1, f023ab6 |
| M6 tracks lost to straps and via pads | <= 15% | 12.58% (`make check-tracks`) | route_run1, f023ab6 |
| Scan shift through every chain | 16 of 16 chains | 16 on the placed design; 1 of 16 on the global route netlist: **missed** (fixed in the flow, not rerun) | place_run4; route_run1, f023ab6 |
| Static IR drop per rail, estimated power | <= 3% (18.9 mV) | VDD 19.3 mV (3.06%), VSS 22.3 mV (3.54%), vectorless: **missed** | place_run4, grid record |
| Shapes on M8, M9, V7, V8 | none | none in the seven-layer technology; no GDS yet | platform script |
| Mutants caught | >= 26 of 30, >= 14 of 20 | pass | `make ci` |

## Status

Closed: the specification, the reference model, the full-size RTL at 96
columns, the self-checking bench (11 runs, all passing), coverage and
mutants through `signoff`, the four-state reset check, the seven-layer
platform, the floorplan, grid, scan chains and placement with their checks. The clock trees are built as
designed (SRAMs on the register tree through their own buffers, port budgets
read again after the tree), the scan ports are buffered, and global routing
finishes without overflow. The clock domain crossings are listed and pass
the `crossings` check on the placed netlist. The own layout checks (track
share, SLVT share, shapes above M7, port register skew) and the hand-off
views exist as make targets and fail on their damaged inputs; they have not
run on a routed design.

Open: detailed routing is not finished. The seven-layer technology keeps
`V9` and `Pad` but not the via that joined them to M9, and the detailed
router crashed on that cut layer until the flow gave it a stand-in via,
which the database keeps although no wire uses it. Its first pass then left
56,018 violations, mostly on M2 and M3, and the run was stopped during the
second (record of `route_run1`). There is no routed database, GDS, hand-off
view or full sign-off run yet, so `make final`, `make views` and
`make signoff` have not completed. After the tree, setup misses by 43.8 ps
in the packet FIFO's leading-run chain and 112 hold endpoints remain, and
the port registers lie up to 73.7 ps from the mean clock arrival against
47.2 ps. The scan shift simulation failed on the global route netlist
because each `scan_out` port was driven twice in the written netlist; the
flow is fixed and a corrected copy passed all 16 chains, but no run has
rebuilt the tree since.
The static drop estimate misses 3% on both rails
(listed in `signoff/pending`, see the grid record in `runs/`). Two mutants
survive in the current draw, one in a reset synchronizer's test bypass and
one in the drain count's extra-beat bookkeeping (the check passes; see the
verification record).

The design is not signed off.

## Use

The test command, which CI runs on a clean clone, is:

    .ci/run

It installs the Debian packages it needs and runs `make ci`: the bench,
coverage and mutants through `signoff`, the four-state reset check and its
planted fault, the flow through global placement, `scripts/check_flow.tcl`
on the placed database and on four damaged copies, the floorplan and scan
check, and `signoff run --early` on the placed database.

Other targets: `make sim` (bench), `make lint`, `make fourstate`,
`make synth`, `make floorplan`, `make place`, `make place-report`,
`make place-check`, `make cts`, `make grt`, `make route`, `make final`
(fill and GDS), `make views` (GDS, LEF, Liberty per corner, netlist, SPEF,
SDC), `make check-layout` and `make check-layout-demo` (own layout checks and
their damaged inputs), `make scan-shift` (scan shift through every chain,
`SCAN_ODB` names the database), `make signoff` (the sign-off command and
every own check), `make picture`.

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
| `doc/` | plan, interface specification and design review |
| `runs/` | run table and run records with report excerpts |
| `scripts/` | own checks and the layout picture |
