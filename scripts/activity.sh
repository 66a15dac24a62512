#!/bin/sh
# Usage: scripts/activity.sh build FOLDER | scripts/activity.sh run TEST NETLIST OUTPUT   (from the project root)
set -e

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
period=7.2087

case "$1" in
  build)
    # -O0 avoids an internal error of Verilator 5.046 (V3Localize) on the traced bench.
    build=$2
    mkdir -p "$build"
    verilator --binary --timing --trace-saif -O0 -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module activity_top -Mdir "$build" -o activity_sim \
      scripts/activity.vlt scripts/activity_top.sv tb/brx_tb.sv tb/sg13g2_models.sv \
      $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
      $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
      $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
      $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
      rtl/*.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
    ;;

  run)
    test_name=$2
    netlist=$3
    output=$4
    folder=$(dirname "$output")
    simulator=$folder/obj/activity_sim
    rtl_saif=$folder/$test_name.rtl.saif
    log=$folder/$test_name.log
    [ -x "$simulator" ] || { echo "ACTIVITY $test_name: FAIL ($simulator is missing)"; exit 1; }
    [ -f "$netlist" ] || { echo "ACTIVITY $test_name: FAIL ($netlist is missing)"; exit 1; }

    # BENCH RUN
    rm -f "$rtl_saif"
    "$simulator" +test="$test_name" +period_ns=$period +activity_file="$rtl_saif" > "$log" 2>&1 || true
    if ! grep -q "^BENCH PASS" "$log" || [ ! -s "$rtl_saif" ]; then
      tail -20 "$log"
      echo "ACTIVITY $test_name: FAIL (the bench run did not pass, see $log)"
      exit 1
    fi

    # FLAT NAMES
    python3 scripts/saif_flatten.py "$rtl_saif" "$netlist" "$output" \
      --lef "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" \
      --lef "$kit/sg13g2_sram/lef/RM_IHPSG13_*_bist.lef" \
      --lef "$kit/sg13g2_io/lef/sg13g2_io.lef" | tee "$folder/$test_name.map.txt"
    ;;

  *)
    echo "usage: scripts/activity.sh build FOLDER | scripts/activity.sh run TEST NETLIST OUTPUT"
    exit 1
    ;;
esac
