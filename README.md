# Ruse-ISH

Ruse-ISH is the internal system header builder of one 400G port group of a
chassis packet processor. For every packet it maps the forwarding result's
action class to a header profile in two 256x32 SRAMs, packs a header of 4 to
12 bytes from the 160-bit metadata with a bit-granular 160-by-96 crossbar
driven by twelve 256x64 field-map SRAMs, and prepends it to the packet on a
512-bit AXI4-Stream. Tables are written over an AHB-Lite port on a second,
asynchronous clock. The block is built flat on ASAP7 with the metal stack cut
at M7, at 1.06 GHz.

![Routed design](runs/layout_routed.png)

The picture, made by `make picture` (`scripts/layout_picture.py`), shows the
routed design of run `runC`: the 14 SRAMs on the
south edge (dark), the M7 straps, and the flip-flops coloured by unit (output
stage and packet FIFO in blue, header FIFO orange, admission green, lookup
yellow, crossbar red; unnamed logic grey).

## Targets and results

The table gives each target of the specification against the latest
measurement. Unless a row says otherwise, figures come from run `runC`
(sources of 126750f, routed with four router passes and without the
post-route repair stage), and the sign-off figures from its full
`signoff run` with extracted parasitics. Paths that touch an SRAM rest on
the SRAMs' typical-only timing views and are estimates.

The outline that the 46% starting utilization gives is the basis for RTL
freeze: a die of 394.8 x 102.3 um (core 392.6 x 98.0 um, from 1.08 to
393.71 um across and 2.16 to 100.17 um up), with the 14 SRAMs along the
south edge.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after the tree | 943 ps, WNS >= 0 | +3.7 ps, TNS 0 (placement parasitics) | runC tree stage |
| Core clock, setup at SS, routed | 943 ps, WNS >= 0 | -56.7 ps on 23 endpoints, SRAM read data into `u_lookup.u_bridge.ack_payload_core`: **missed** | runC, sign-off |
| Hold, routed | >= 0 at SS, TT and FF | -39.6 ps at FF on 277 endpoints (28 at SS), worst on the metadata delay line: **missed** (-75.6 ps in the full run, before the scan port buffers were renamed) | runC, sign-off after the rename |
| Port registers from the mean clock arrival | within 5% of the period (47.2 ps) | 67.6 ps at SS, 46.7 ps at FF (`make check-port-skew`): **missed** at SS | runC, own check |
| Detailed routing | no violation | 196 after four passes (M3 shorts and spacing): **missed** | runC |
| Latency, result and first beat to first output beat | <= 9 cycles | 9 (`bench_latency_cycles`), 9 from an idle block (`bench_idle_burst_latency_cycles`) | bench |
| Throughput, sustained workload | 100% | 100 (`bench_throughput_pct`), 100 at result lag 2 | bench |
| Cells | about 50,000 | 69,689 standard cells routed, 10,838 of them hold buffers | runC |
| Starting utilization | 46% | 46.0% at the floorplan | floorplan check |
| SLVT share of cells | <= 35% | 2.37% (`make check-slvt`) | runC, final database |
| M7 tracks lost to straps | <= 25% | 24.33% (`make check-tracks`) | runC, final database |
| M6 tracks lost to straps and via pads | <= 15% | 12.55% (`make check-tracks`) | runC, final database |
| Shapes on M8, M9, V7, V8 | none | none, highest layer with shapes M7 (`make check-gds-layers`) | runC, final GDS |
| Scan shift through every chain | 16 of 16 chains | 16 of 16 on the final database (1,444 cycles), and one cut chain fails as it must (`make scan-shift`) | runC, final database |
| Static IR drop per rail, workload power | <= 3% (18.9 mV) | VSS 3.45% (21.7 mV, at the profile map SRAM): **missed**; VDD passes | runC, sign-off after the rename |
| Coverage, lines and branches | >= 90% | 100% of lines, 99.0% of branches | bench |
| Mutants caught | >= 26 of 30, >= 14 of 20 | 30 of 30, 20 of 20 | `make ci` |

## Status

Closed: the specification, the reference model, the full-size RTL at 96
columns, the self-checking bench (12 runs, all passing), coverage and
mutants through `signoff`, the four-state reset check, the reset tree check,
the seven-layer platform, the floorplan, grid, scan chains and placement
with their checks, and the clock domain crossings (`crossings` passes on the
final netlist). The design has been taken once from RTL to a routed and
streamed database, and one full `signoff run` has completed on it.

Open: the routed design is not clean. The router was stopped after four
passes with 196 violations, and `lvs` finds three shorts among them, one
between VDD and VSS. Routed setup misses by 56.7 ps on SRAM read paths,
hold misses on 277 endpoints at FF, 122 pins exceed the slew limit, the
VSS drop is 3.45%, and the port registers lie 67.6 ps from the mean arrival
at SS. The full run also found the scan port buffers' bracketed names lost
in the SPEF. They are renamed in the flow, and by a rename script in `runC`'s
database, after which parasitics, structure and power passed. The post-route repair stage (`ROUTE_ECO=1`) exists but
has run only on a placed trial database. `make views` wrote every hand-off
view of `runC`, and its own netlist check failed on the bracketed buffer
names; the views have not been written again since the rename. Every miss is listed in
`signoff/pending` with its figure, and the run record of `runA`, `runB` and
`runC` in `runs/` gives the causes found so far.

The design is not signed off.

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
