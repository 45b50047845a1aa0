#!/usr/bin/env bash
# deliberate test bug: writes a copy of a netlist whose first AND2x2 (RVT) is an OR2x2, with the same pins
set -euo pipefail
sed -E '0,/^( *)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' "$1" > "$2"
cmp -s "$1" "$2" && { echo "no AND2x2_ASAP7_75t_R in $1"; exit 1; }
{ diff "$1" "$2" || true; } | sed -n 's/^> *//p'
