#!/bin/sh
# Usage: tb/run_bench.sh [run ...]   (from the project root; a run is written test=SCENE+SCENE,seed=N)
# BUILD, RTL, VERILATOR_EXTRA and RUN_EXTRA give another build or source folder and extra options, for example a
# random initial state: VERILATOR_EXTRA="--x-initial unique" RUN_EXTRA="+verilator+rand+reset+2"
set -e

build=${BUILD:-build/verif/obj}
rtl=${RTL:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-4}
period=7.2087

mkdir -p $build
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style $VERILATOR_EXTRA \
  --top-module brx_tb -Mdir $build -o brx_tb \
  tb/brx_tb.sv tb/sg13g2_models.sv \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $rtl/*.sv > $build/build.log 2>&1 || { tail -40 $build/build.log; exit 1; }

if [ $# -gt 0 ]; then
  runs="$*"
else
  runs="test=workload test=long_burst test=acquisition+config+crowd test=mbist+mbist_traffic
test=host_link+read_snapshot test=reset_core+reset_both,seed=1 test=reset_host+reset_offer+reset_write test=noise
test=doppler_edge test=lone_sidelobe+lone_neighbour+lone_partial+lone_flanked
test=late_replace+pair_between+replace_once+replace_busy+displace_older+requeue_older+restart_window"
fi

status=0
for run in $runs; do
  args=$(echo "+$run" | sed 's/,/ +/g')
  log=$build/$(echo "$run" | tr '=,' '-_').log
  start=$(date +%s.%N)
  $build/brx_tb $RUN_EXTRA $args +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
  figures=$(grep "^FIGURE" "$log" | tr '\n' ' ')
  printf '%-28s %-12s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "$figures"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
