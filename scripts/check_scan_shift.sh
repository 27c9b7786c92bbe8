#!/usr/bin/env bash
# ==============================================================================
# check_scan_shift.sh
# Scan shift simulation of a placed or routed database
# ==============================================================================
#
# check_scan_shift.sh [DATABASE]   shift every chain of DATABASE
# check_scan_shift.sh --demo-break [DATABASE]
#                                  must fail on a copy with chain 5 cut
# check_scan_shift.sh --demo-rvt [DATABASE]
#                                  must fail on a netlist with an RVT scan
#                                  flip-flop once the RVT models are left out

set -euo pipefail

demo=""
case "${1:-}" in
  --demo-break) demo=break; shift ;;
  --demo-rvt)   demo=rvt;   shift ;;
esac
database=build/place_run4/results/asap7/ruse_ish/base/3_place.odb
if [ $# -gt 0 ]; then
  database=$(realpath -ms "$1")
fi

cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

if [ "$demo" = break ]; then
  scripts/expect_failure.sh "SCAN FAIL chain 5 " \
    env BREAK_CHAIN=5 SCAN_DIR=build/scan_sim/chain_cut scripts/check_scan_shift.sh "$database"
  grep -h -e '^Scan chain 5 cut' -e '^SCAN FAIL' build/scan_sim/chain_cut/trace.log build/scan_sim/chain_cut/run.log
  exit 0
fi
if [ "$demo" = rvt ]; then
  scripts/expect_failure.sh "Unknown module type: SDFHx" \
    env RVT_SCAN_FLOP=1 MODEL_FLAVOURS="L SL" SCAN_DIR=build/scan_sim/rvt_model scripts/check_scan_shift.sh "$database"
  grep -h '^RVT scan flip-flop' build/scan_sim/rvt_model/trace.log
  grep -m 3 -E 'Unknown module type: SDFHx[0-9]_ASAP7_75t_R$' build/scan_sim/rvt_model/compile.log ||
    fail "the demo did not stop on the RVT scan flip-flop"
  exit 0
fi

out=${SCAN_DIR:-build/scan_sim/shift}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------

for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done
[ -f "$database" ] || fail "database $database not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

kit=$FLOW_HOME/platforms/asap7/verilog
cells=(
  stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
  stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
  stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  stdcell/empty.v
)
macros=(fakeram_256x64.v fakeram7_256x32.v)
for name in "${cells[@]}" "${macros[@]}"; do
  [ -f "$kit/$name" ] || fail "kit model $kit/$name not found"
done

rm -rf "$out"
mkdir -p "$out/models"

# ------------------------------------------------------------------------------
# Chain lengths and netlist
# ------------------------------------------------------------------------------

if ! DATABASE=$database OUT_DIR=$out BREAK_CHAIN=${BREAK_CHAIN:-} \
  openroad -no_init -threads 4 -exit scripts/scan_chain_lengths.tcl 2>&1 | tee "$out/trace.log"; then
  fail "chain trace of $database failed"
fi
[ -s "$out/ruse_ish.v" ] && [ -s "$out/lengths.txt" ] || fail "chain trace did not finish"

# RVT_SCAN_FLOP=1 turns the netlist's first LVT scan flip-flop into its RVT
# twin, for the demo
if [ -n "${RVT_SCAN_FLOP:-}" ]; then
  flop=$(grep -m 1 -oE '^\s*SDFHx[0-9]_ASAP7_75t_L \S+' "$out/ruse_ish.v" || true)
  [ -n "$flop" ] || fail "no LVT scan flip-flop in the netlist"
  sed -i "0,/^\(\s*SDFHx[0-9]_ASAP7_75t_\)L /s//\1R /" "$out/ruse_ish.v"
  echo "RVT scan flip-flop:${flop/_L /_R }" | tee -a "$out/trace.log"
fi

# ------------------------------------------------------------------------------
# Cell and macro models
# ------------------------------------------------------------------------------

# The kit has RVT models only, so each is copied once for every flavour that
# the flow places (LVT, SLVT and RVT), under that flavour's cell names.
# Icarus cannot parse the specify blocks, so everything from the Timing label
# to endspecify is left out. This also drops the timing-check gates, which
# roughly halves the run time. A sequential cell would then read its
# never-driven delayed_ nets, so those are renamed back to the pins.
for name in "${cells[@]}"; do
  for flavour in ${MODEL_FLAVOURS:-L SL R}; do
    sed -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' \
        -e 's/\bdelayed_\([A-Za-z0-9]*\)\b/\1/g' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        "$kit/$name" > "$out/models/$(basename "$name" .v)_$flavour.v"
  done
done
for name in "${macros[@]}"; do
  sed '/^\s*specify/,/^\s*endspecify/d' "$kit/$name" > "$out/models/$name"
done

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

if ! iverilog -g2005-sv -o "$out/scan.vvp" -s ruse_ish_scan_tb \
  tests/scan/ruse_ish_scan_tb.v "$out/ruse_ish.v" "$out"/models/*.v 2>&1 | tee "$out/compile.log"; then
  fail "netlist did not compile"
fi

# A hung simulation ends at the time limit without a verdict
start=$SECONDS
status=0
timeout 900 vvp -n "$out/scan.vvp" +chains="$out/lengths.txt" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
echo "Simulation: $((SECONDS - start)) s"
[ "$status" -ne 124 ] || fail "simulation did not finish within 900 s"

verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/run.log" | tail -n 1 || true)
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
case $verdict in
  "SCAN PASS"*) ;;
  "SCAN FAIL"*) exit 1 ;;
  *) fail "no verdict from the simulation" ;;
esac
