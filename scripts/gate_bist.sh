#!/bin/sh
# Usage: scripts/gate_bist.sh NETLIST [MACRO [WORD [BIT]]]   (from the project root)
# MACRO, WORD and BIT hold one cell of that macro's model at 0. GATE_BIST_RUN names the run.

netlist=$1
fault_macro=$2
fault_word=${3:-128}
fault_bit=${4:-5}
out=${GATE_BIST_OUT:-build/own/gate_bist}
run=${GATE_BIST_RUN:-netlist}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

defines=""
if [ -n "$fault_macro" ]; then
  run=${run}_stuck_${fault_macro}_${fault_word}_$fault_bit
  defines="-DBIST_FAULT_MACRO=$fault_macro -DBIST_FAULT_ADDRESS=$fault_word -DBIST_FAULT_BIT=$fault_bit"
fi

fail() {
  echo "GATE_BIST FAIL ($run: $1)"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist is missing"
mkdir -p "$out"

# MODELS
# The kit's flip-flop and latch models have zero delay, so behind a clock tree a
# register can take its neighbour's new value in the same edge. A run-time copy of
# the models gives each register output 100 ps. The bond pads are layout only and have
# no model.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQ|int_fwire_IQN)\);/\1buf #0.1 (\2, \3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
echo "module bondpad_70x70 (inout pad); endmodule" > "$out/bondpad.v"

# SIMULATION
echo "$run: $netlist"
start=$(date +%s)
if ! iverilog -g2012 $defines -o "$out/$run.vvp" -s gate_bist_tb scripts/gate_bist_tb.sv \
    "$out/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$out/bondpad.v" $sram "$netlist" > "$out/$run.build.log" 2>&1; then
  grep -v "sorry:" "$out/$run.build.log" | tail -20
  fail "the netlist does not compile"
fi
timeout 3600 vvp -n "$out/$run.vvp" > "$out/$run.log" 2>&1
code=$?
echo "$run: $(( $(date +%s) - start )) s, log in $out/$run.log"
grep -v "\$finish called" "$out/$run.log" | head -60
if [ -n "$fault_macro" ]; then
  echo "stuck cell in $fault_macro, failing macros:" $(sed -n 's/^BIST \(u_[a-z0-9]*\) *FAIL.*/\1/p' "$out/$run.log")
fi
[ $code -ne 124 ] || fail "the simulation ran over an hour"
grep -q "^RESULT PASS" "$out/$run.log" || fail "see $out/$run.log"
echo "GATE_BIST PASS ($run)"
