#!/bin/bash
# usage: prove.sh MUTANT TOP WORK SECONDS "UNITS" [MITER_OPTIONS...]
# proves the scope TOP (tests/equiv/TOP.v over the RTL units UNITS) equal on the RTL and on the
# copy with MUTANT, or on the RTL twice for MUTANT none, from a reset of at least 24 cycles.
# Exits 0 when proved, 1 when the two differ and 2 when no answer came within SECONDS.
set -u -o pipefail

mutant=$1
top=$2
work=$3
seconds=$4
units=$5
shift 5

mkdir -p "$work"
if [ "$mutant" = none ]; then
  rm -rf "$work/copy"
  mkdir -p "$work/copy"
  cp -r rtl "$work/copy/rtl"
else
  python3 scripts/mutants.py "$mutant" --out "$work/copy" || exit 2
fi
scope="tests/equiv/$top.v tests/equiv/fsc_reset_hold.v"
gold=$(for unit in $units; do echo "rtl/$unit"; done)
gate=$(for unit in $units; do echo "$work/copy/rtl/$unit"; done)
python3 scripts/miter.py --top "$top" --gold $scope $gold --gate $scope $gate --out "$work/miter" "$@" || exit 2

start=$SECONDS

# a control may first take a bounded search of up to 120 s, which reaches past the held reset sooner
frames=${PROOF_BMC_FRAMES:-0}
if [ "$frames" -gt 0 ]; then
  timeout "$seconds" yosys-abc -c "read_aiger $work/miter/miter.aig; bmc3 -F $frames -T 120" \
    > "$work/bmc.log" 2>&1
  if grep -q 'was asserted' "$work/bmc.log"; then
    echo "$mutant at $top: $((SECONDS - start)) s"
    grep 'was asserted' "$work/bmc.log"
    exit 1
  fi
fi

# signal correspondence merges the registers that agree, then induction, interpolation and PDR
timeout "$seconds" yosys-abc -c "read_aiger $work/miter/miter.aig; print_stats; dprove -v -T $seconds" \
  > "$work/dprove.log" 2>&1
code=$?
echo "$mutant at $top: $((SECONDS - start)) s"
if [ $code -ne 0 ]; then
  echo "no answer (exit $code)"
  exit 2
fi
if grep -q '^Networks are equivalent' "$work/dprove.log"; then
  grep '^Networks are equivalent' "$work/dprove.log"
  exit 0
fi
if grep -qi '^Networks are not equivalent' "$work/dprove.log"; then
  grep -i -E '^Networks are not equivalent|was asserted' "$work/dprove.log"
  exit 1
fi
grep -E '^Networks are|UNDECIDED' "$work/dprove.log" || tail -n 3 "$work/dprove.log"
exit 2
