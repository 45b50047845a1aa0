#!/bin/bash
# usage: bench.sh RTL_ROOT WORK RUN...
# builds the testbench in Verilator on the RTL under RTL_ROOT and runs each named run
# (test=NAME,seed=N). Prints one line a run, and exits 1 when a run fails and 2 when the build does.
set -u -o pipefail

root=$1
work=$2
shift 2
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$work"
sed -e "s|^rtl/|$root/rtl/|" tb/files.f > "$work/files.f"
echo "-v $cells" >> "$work/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --x-initial unique --x-assign unique \
  --top-module fsc_tb -f "$work/files.f" --Mdir "$work/vl" -o Vfsc_tb > "$work/build.log" 2>&1 \
  || { grep -E '%Error' "$work/build.log" | head -20; exit 2; }

failed=0
for run in "$@"; do
  test=${run%%,*}
  seed=${run##*seed=}
  test=${test#test=}
  log=$work/$test.log
  timeout 300 "$work/vl/Vfsc_tb" +verilator+seed+1 +verilator+rand+reset+1 +test=$test +seed=$seed \
    +period_ns=0.943 > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    echo "PASS $run"
  else
    echo "FAIL $run (exit $code): $(grep -m1 -E '^ERROR|%Error|watchdog' "$log")"
    failed=1
  fi
done
exit $failed
