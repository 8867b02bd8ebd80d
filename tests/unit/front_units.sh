#!/bin/sh
# Unit testbenches of the tuner receiver, front end, sample pairing, deviation meter, soft-bit port and
# memory BIST.
# Usage: tests/unit/front_units.sh [build folder], from the repository root.
ROOT=$(pwd)
OUT=${1:-build/unit/front}
UNIT=$ROOT/tests/unit
RTL=$ROOT/rtl
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
SRAM_MODELS="$SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
# clock gates are kit cells
CELLS="-v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
VERILATOR="verilator --binary --timing -Wno-fatal -j ${UNIT_THREADS:-3}"
PASSED=0
FAILED=0
mkdir -p "$OUT"
cd "$OUT" || exit 1

result() {
  if [ "$2" = 0 ]; then
    PASSED=$((PASSED + 1))
    echo "unit $1: PASS"
  else
    FAILED=$((FAILED + 1))
    echo "unit $1: FAIL, see $OUT/$1.out"
  fi
}

# build a testbench into obj_NAME, with the top given by the second argument
build() {
  name=$1
  top=$2
  shift 2
  if $VERILATOR --top-module "$top" -Mdir "obj_$name" -o tb "$@" $CELLS > "${name}_build.log" 2>&1; then
    return 0
  fi
  { grep "%Error" "${name}_build.log"; tail -5 "${name}_build.log"; } > "$name.out"
  return 1
}

# build a testbench and run it, passing on its own pass line only
bench() {
  if build "$@"; then
    "./obj_$1/tb" > "$1.out" 2>&1
    grep -q "^UNIT PASS" "$1.out"
    result "$1" $?
  else
    result "$1" 1
  fi
}

for branches in 2 1; do
  if python3 "$UNIT/deviation.py" 20000 7 $branches > "deviation_vectors_$branches.hex" 2> "deviation_vectors_$branches.log"; then
    bench "deviation_meter_$branches" deviation_meter_tb -GBRANCHES=$branches "$UNIT/deviation_meter_tb.sv" \
      "$RTL/deviation_meter.sv" "$RTL/clock_gate.sv"
  else
    cp "deviation_vectors_$branches.log" "deviation_meter_$branches.out"
    result "deviation_meter_$branches" 1
  fi
done

bench pairing pairing_tb "$UNIT/pairing_tb.sv" "$RTL/front_end.sv" "$RTL/deviation_meter.sv" "$RTL/sync_2ff.sv" \
  "$RTL/clock_gate.sv"

python3 "$UNIT/stream.py" stream_a.hex 11 40000
python3 "$UNIT/stream.py" stream_b.hex 12 40000
for branches in 2 1; do
  name=front_end_$branches
  if build $name front_end_tb -GBRANCHES=$branches "$UNIT/front_end_tb.sv" "$RTL/front_end.sv" \
    "$RTL/deviation_meter.sv" "$RTL/tuner_rx.sv" "$RTL/sync_2ff.sv" "$RTL/clock_gate.sv"; then
    "./obj_$name/tb" > $name.out 2>&1
    grep -q "simulation done" $name.out && python3 "$UNIT/check_front_end.py" $name.log $branches >> $name.out 2>&1
    result $name $?
  else
    result $name 1
  fi
done

python3 "$UNIT/softbit_order.py" .
bench softbit_port softbit_port_tb -DFUNCTIONAL "$UNIT/softbit_port_tb.sv" "$RTL/softbit_port.sv" "$RTL/sram_sp.sv" \
  "$RTL/clock_gate.sv" $SRAM_MODELS

bench mbist mbist_tb -DFUNCTIONAL "$UNIT/mbist_tb.sv" "$RTL/mbist.sv" "$RTL/sram_sp.sv" "$RTL/clock_gate.sv" \
  $SRAM_MODELS

grep -h -E "pairs|pairing:|boundar|cycles|symbols|run with|clears" deviation_meter_2.out deviation_meter_1.out \
  pairing.out front_end_2.out front_end_1.out softbit_port.out mbist.out 2> /dev/null | grep -v -e "^- " -e "^FAIL"
echo "front units: $PASSED passed, $FAILED failed"
[ "$FAILED" = 0 ]
