#!/usr/bin/env bash
# deliberate test bug: writes a copy of a netlist whose Nth scan input (default the 1000th .SI pin) is tied low,
# which cuts one link of one chain
set -euo pipefail
link=${3:-1000}
awk -v target="$link" '
  /^ [A-Za-z\\]/ { head = $1 " " $2 }
  /\.SI\(/ {
    count++
    if (count == target && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")) print "cut: SI of " head " tied low" > "/dev/stderr"
  }
  { print }' "$1" > "$2"
cmp -s "$1" "$2" && { echo "fewer than $link scan inputs in $1"; exit 1; }
exit 0
