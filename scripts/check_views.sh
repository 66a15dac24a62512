#!/usr/bin/env bash
set -u
views=$1
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
logs=$views/check
mkdir -p "$logs"
status=0

fail() {
  echo "CHECK_VIEWS $1: FAIL ($2)"
  status=1
}

# A read-back passes on its own PASS line alone, with no error from the tool.
openroad_check() {
  local kind=$1 file=$2
  local log=$logs/$(basename "$file").log
  CHECK_KIND=$kind CHECK_FILE=$file openroad -exit -no_splash -threads 1 scripts/check_views.tcl > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] || grep -q '\[ERROR' "$log" || ! grep -q "^CHECK_VIEWS .*: PASS" "$log"; then
    grep -m5 -E '\[ERROR|FAIL|rror' "$log"
    fail "$(basename "$file")" "OpenROAD read-back, see $log"
  else
    grep "^CHECK_VIEWS" "$log"
  fi
}

# LEF AND LIBERTY
openroad_check lef "$views/brx_chip.lef"
models=("$views"/brx_chip_*.lib)
if [ ${#models[@]} -ne 3 ] || [ ! -f "${models[0]}" ]; then
  fail "timing models" "expected three brx_chip_*.lib in $views"
fi
for model in "${models[@]}"; do
  [ -f "$model" ] && openroad_check liberty "$model"
done

# NETLISTS
# The plain netlist is elaborated against the cells' and macros' Liberty as blackboxes.
# Liberty blackboxes have no supply pins, so the netlist with supplies is held to the
# same cell count per type instead.
liberty=""
for file in "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
            "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
            "$kit"/sg13g2_sram/lib/RM_IHPSG13_{1P_256x64,1P_256x48,2P_256x32}_c2_bm_bist_typ_1p20V_25C.lib; do
  liberty="$liberty read_liberty -lib $file;"
done
for netlist in brx_chip.v brx_chip.pg.v; do
  rm -f "$logs/$netlist.log" "$logs/$netlist.stat"
  if [ ! -f "$views/$netlist" ]; then
    fail $netlist "missing"
    continue
  fi
  if [ $netlist = brx_chip.v ]; then
    elaborate="hierarchy -check -top brx_chip"
  else
    elaborate="hierarchy -top brx_chip"
  fi
  if ! yosys -q -l "$logs/$netlist.log" -p "$liberty read_verilog $views/$netlist; $elaborate; tee -q -o $logs/$netlist.stat stat" > /dev/null 2>&1; then
    grep -m3 ERROR "$logs/$netlist.log"
    fail $netlist "Yosys, see $logs/$netlist.log"
    rm -f "$logs/$netlist.stat"
  fi
done
if [ -f "$logs/brx_chip.v.stat" ]; then
  echo "CHECK_VIEWS brx_chip.v: PASS ($(awk '$2 == "cells" {print $1}' "$logs/brx_chip.v.stat") cells, every module known)"
fi
if [ -f "$logs/brx_chip.v.stat" ] && [ -f "$logs/brx_chip.pg.v.stat" ]; then
  cell_lines='^ +[0-9]+ +(cells$|sg13g2_|RM_)'
  if diff <(grep -E "$cell_lines" "$logs/brx_chip.v.stat") <(grep -E "$cell_lines" "$logs/brx_chip.pg.v.stat") \
       > "$logs/netlists.diff"; then
    echo "CHECK_VIEWS brx_chip.pg.v: PASS (same cells as brx_chip.v)"
  else
    fail brx_chip.pg.v "cells differ from brx_chip.v, see $logs/netlists.diff"
  fi
fi

exit $status
