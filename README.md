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

The picture (`make picture`) shows the final database of run `runD`: the
14 SRAMs on the south edge (dark), the M7 straps, and the flip-flops coloured
by unit (output stage and packet FIFO in blue, header FIFO orange, admission
green, lookup yellow, crossbar red; other logic grey).

Sign-off is the installed `signoff` command, which this project needs and
does not modify. Only SIGNOFF PASS is signed off. **The design is not signed
off**: the last full sign-off ended SIGNOFF FAIL, and every miss is listed in
`signoff/pending`.

## Targets and results

The table gives each target against run `runD`, built stage by stage from
the sources of 22d7b1a (RTL of 87ddab7) on the frozen outline, and its full
`signoff run --record` (runs/signoff.csv). The run record is
`runs/route_run3.rst`. Paths that touch an SRAM rest on the SRAMs'
typical-only timing views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Die area | <= 40,383 um2 | 40,382.7 um2 (394.632 x 102.330 um) | runD, 22d7b1a, sign-off |
| Header width and SRAMs | 96 to 160 columns | 96 columns, 12 field-map and 2 profile SRAMs | RTL 87ddab7 |
| Core clock, setup at SS, routed | 943 ps, WNS >= 0 | +13.2 ps | runD, sign-off |
| Hold, routed | >= 0 at SS, TT and FF | -4.0 ps at SS, -7.4 ps at FF on `pkt_in_tdata[11]` (1 or 2 of 23,060 endpoints): **missed** | runD, sign-off |
| Output hold | >= 0 | passes | runD, sign-off |
| Port registers from the mean arrival | 5% of the period (47.15 ps) | 65.6 ps at SS on 4 of 1,376 registers (`u_lookup.g_select[8]`): **missed**; own check 37.4 ps at SS, 22.5 ps at FF | runD, sign-off and `make check-port-skew` |
| Clock slew at TT | <= 60 ps | 79.1 ps on 3 of 11,019 clock pins: **missed** | runD, sign-off |
| Slew, capacitance, fanout | 320 ps slew | 242 pins over at SS, worst 424 ps on `scan_mode`: **missed** | runD, sign-off |
| Static IR drop per rail, workload power | <= 3% (18.9 mV) | passes on VDD and VSS | runD, sign-off |
| Power, workload | -- | 84.7 mW | runD, sign-off |
| Detailed routing | no violation | router ended at 0; sign-off finds 17,997 (minimum area), from patches the post-route stage dropped: **missed** | runD, sign-off |
| DRC | no class beyond a stock block's | 23,573 V1.M2.EN.2, 176 bends, 41 spacing markers: **missed** | runD, sign-off |
| LVS | clean | no short; 13 M2 shapes of the database missing from the GDS: **missed** | runD, sign-off |
| Latency, result and first beat to first output beat | <= 9 cycles | 9, and 9 from an idle block | bench, 87ddab7 |
| Throughput, sustained workload | 100% | 100, and 100 at result lag 2 | bench, 87ddab7 |
| Cells | about 50,000 | 63,170 standard cells, 3,552 of them hold buffers and delay cells | runD |
| Starting utilization | 46% | 46.1% of the frozen core | runD floorplan |
| SLVT share of cells | <= 35% | 2.26% (`make check-slvt`) | runD |
| M7 tracks lost to the grid | <= 25% | 24.48% (`make report-track-share`) | runD |
| M6 tracks lost to the grid | <= 15% | 8.63% | runD |
| Shapes on M8, M9, V7, V8, V9, Pad | none | none, highest layer M7 (`make report-gds-layers`) | runD |
| Scan shift through every chain | 16 of 16 chains | 16 of 16 in 1,448 cycles, and a cut chain fails as it must (`make scan-shift`) | runD |
| Coverage, lines and branches | >= 90% | 100% of lines, 99.0% of branches | sign-off on runD's sources |
| Mutants caught | >= 26 of 30, >= 14 of 20 | 30 of 30, 20 of 20 | sign-off on runD's sources |

## Status

Closed: the specification, the reference model, the RTL at 96 columns, the
self-checking bench (12 runs), coverage and mutants, the four-state and
reset tree checks, the seven-layer platform, the frozen floorplan and grid,
scan chains ordered by clock branch, setup, output hold and IR drop on the
routed design, and the hand-off views with a check for each.

Open, with causes in the run record of `runD`:

- Routing, DRC and LVS. The router ended with no violation, but the
  post-route stage's closing extraction dropped the router's patch shapes,
  and the second VSS straps were copied without their M5 and M6 patches.
  Both are fixed in the flow (09a0078) and have not run since.
- Hold on one packet input path, by 4 to 7 ps, after the post-route stage
  routed the block afresh.
- Clocks: 4 select registers of field map 8 lie 65.6 ps from the mean at SS,
  and 3 clock pins have 79 ps of slew at TT.
- Slew: the `scan_mode` input net has no input buffer.
- `make signoff` has not run from a clean checkout on these sources, so
  release 1.0 has not been made.

## Hand-off

`make views` writes, from the final database, the GDS, a LEF abstract
(signal pins on M5, supply pins on M7 at the north and south edges,
obstructions over the die), Liberty and SPEF at SS, TT and FF (each Liberty
in a session with its corner alone), the netlist with and without supply
connections, and the SDC of each mode. `make views-check` checks each view
and `make views-check-demo` shows each check failing on a damaged copy. On
`runD` every view check passes. The integration notes (doc/integration.rst)
give the outline, pins, supplies, clocks, budgets, scan chains and views for
the chip.

## Release

Release 1.0 has not been made. It is to be the commit at which one
`make signoff` from a clean checkout, on a fresh `build/`, gives the
figures above, with `signoff run --release` run once on it.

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
| `doc/` | plan, interface specification, design review and integration notes |
| `runs/` | run table and run records with report excerpts |
| `scripts/` | own checks and the layout picture |
