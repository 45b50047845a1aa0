#!/usr/bin/env bash
# deliberate test bug: writes a copy of a placed slice DEF with frame bank 0 unmirrored,
# so that its pins face west, away from the logic
set -euo pipefail
sed -E 's/^(    - g_frame\\\[0\\\]\.u_frame_bank\.u_macro fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' "$1" > "$2"
cmp -s "$1" "$2" && { echo "frame bank 0 not found in $1"; exit 1; }
exit 0
