#!/usr/bin/env bash
# ==============================================================================
# check_reset_tree.sh
# Asynchronous reset outputs against synchronous inputs
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-build/reset_tree}

fail() {
  echo "RESET_TREE FAIL $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=("$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$kit/fakeram_256x64.lib" "$kit/fakeram7_256x32.lib")
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "missing kit Liberty $lib"
done

cd "$root"
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/sources" "$out"/*.txt

mapfile -t rtl < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json)
[ "${#rtl[@]}" -gt 0 ] || fail "design.json lists no RTL"

# FAULT_PATCH runs the check on a patched copy of the RTL instead
if [ -n "${FAULT_PATCH:-}" ]; then
  rm -rf "$out/fault"
  mkdir -p "$out/fault"
  cp -r rtl "$out/fault/"
  patch -s -p1 -d "$out/fault" < "$FAULT_PATCH" || fail "patch $FAULT_PATCH does not apply"
  rtl=("${rtl[@]/#/$out/fault/}")
fi

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

# With -q, Yosys prints only warnings and errors, so any output is a finding
status=0
RESET_TREE_OUT=$out RESET_TREE_LIBS="${libs[*]}" RESET_TREE_RTL="${rtl[*]}" \
  yosys -q -l "$out/yosys.log" -c scripts/check_reset_tree.tcl > "$out/yosys.out" 2>&1 || status=$?
[ "$status" -eq 0 ] || fail "yosys stopped with status $status: $(head -n 3 "$out/yosys.out" | tr '\n' ' ')"
if [ -s "$out/yosys.out" ]; then
  fail "unexpected tool output: $(head -n 3 "$out/yosys.out" | tr '\n' ' ')"
fi
if grep -qiE '^warning|^error|warning:|error:' "$out/yosys.log"; then
  fail "warning or error in $out/yosys.log: $(grep -iE '^warning|^error|warning:|error:' "$out/yosys.log" | head -n 1)"
fi

[ -f "$out/unknown_cells.txt" ] && [ -f "$out/async.txt" ] || fail "no result files in $out"
if [ -s "$out/unknown_cells.txt" ]; then
  fail "cells of a type the trace does not know: $(head -n 3 "$out/unknown_cells.txt" | tr '\n' ' ')"
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

mapfile -t sources < "$out/async.txt"
[ "${#sources[@]}" -gt 0 ] || fail "no flip-flop with an asynchronous reset or set found"

for index in "${!sources[@]}"; do
  for kind in flops cells ports; do
    [ -f "$out/sources/$index.$kind.txt" ] || fail "missing result file $out/sources/$index.$kind.txt"
  done
done

count() {
  grep -c . "$1" || true
}

printf '%-44s %8s %8s %8s\n' "Asynchronous flip-flop" "Flops" "Cells" "Ports"
for index in "${!sources[@]}"; do
  prefix=$out/sources/$index
  printf '%-44s %8d %8d %8d\n' "${sources[$index]#*/}" \
    "$(count "$prefix.flops.txt")" "$(count "$prefix.cells.txt")" "$(count "$prefix.ports.txt")"
done

cat "$out"/sources/*.flops.txt | sed 's|^[^/]*/||' | sort -u > "$out/reached_flops.txt"
cat "$out"/sources/*.cells.txt | sed 's|^[^/]*/||' | sort -u > "$out/reached_cells.txt"
cat "$out"/sources/*.ports.txt | sed 's|^[^/]*/||' | sort -u > "$out/reached_ports.txt"
flops=$(count "$out/reached_flops.txt")
cells=$(count "$out/reached_cells.txt")
ports=$(count "$out/reached_ports.txt")

# One register of each top-level instance as examples
if [ "$flops" -gt 0 ] || [ "$cells" -gt 0 ]; then
  sed 's/\[[0-9]*\]$//' "$out/reached_flops.txt" | sort -u > "$out/reached_registers.txt"
  registers=$(count "$out/reached_registers.txt")
  examples=$({ awk -F. '!seen[$1]++' "$out/reached_registers.txt" | head -n 10; head -n 2 "$out/reached_cells.txt"; } | tr '\n' ' ')
  echo "RESET_TREE FAIL $flops flip-flops ($registers registers) and $cells clock gates or SRAMs" \
       "sample an asynchronous reset output, for example: $examples"
  echo "check_reset_tree: lists in $out/reached_flops.txt and $out/reached_cells.txt"
  exit 1
fi
echo "RESET_TREE PASS ${#sources[@]} asynchronous flip-flops reach $ports output ports and no synchronous input"
