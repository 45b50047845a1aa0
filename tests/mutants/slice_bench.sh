#!/bin/bash
# usage: slice_bench.sh RTL_ROOT WORK TEST...
# builds the slice testbench in Verilator on the RTL under RTL_ROOT and runs each named test.
# Prints one line a test, and exits 1 when a test fails and 2 when the build does.
set -u -o pipefail

root=$1
work=$2
shift 2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$work"
sed -e "s|^rtl/|$root/rtl/|" tb/slice_files.f > "$work/files.f"
echo "-v $cells" >> "$work/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --x-initial unique --x-assign unique \
  --top-module fsc_slice_tb -f "$work/files.f" --Mdir "$work/vl" -o Vfsc_slice_tb > "$work/build.log" 2>&1 \
  || { grep -E '%Error' "$work/build.log" | head -20; exit 2; }

failed=0
for test in "$@"; do
  log=$work/$test.log
  timeout 120 "$work/vl/Vfsc_slice_tb" +verilator+seed+1 +verilator+rand+reset+1 +test=$test > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (exit $code): $(grep -m1 -E '^ERROR|%Error' "$log")"
    failed=1
  fi
done
exit $failed
