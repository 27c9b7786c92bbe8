#!/usr/bin/env bash
# ==============================================================================
# check_router_via.sh
# No view carries the router's stand-in via
# ==============================================================================

set -uo pipefail

via=VIA9Pad_ROUTER

if [ "$#" -eq 0 ]; then
  echo "ROUTER_VIA FAIL no view named"
  exit 1
fi

# Binary files are searched as text, so a GDS cell named after the via counts
found=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "ROUTER_VIA FAIL $file is missing or empty"
    exit 1
  fi
  count=$(grep -a -c -F "$via" "$file")
  if [ "$?" -gt 1 ]; then
    echo "ROUTER_VIA FAIL cannot read $file"
    exit 1
  fi
  if [ "$count" -gt 0 ]; then
    echo "$file: $count lines name $via"
    found=1
  fi
done

if [ "$found" -ne 0 ]; then
  echo "ROUTER_VIA FAIL $via is carried by a view"
  exit 1
fi
echo "ROUTER_VIA PASS $# views, none names $via"
