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

if python3 "$UNIT/deviation.py" 20000 7 > deviation_vectors.hex 2> deviation_vectors.log; then
  for branches in 2 1; do
    bench "deviation_meter_$branches" deviation_meter_tb -GBRANCHES=$branches "$UNIT/deviation_meter_tb.sv" \
      "$RTL/deviation_meter.sv" "$RTL/clock_gate.sv"
  done
else
  cp deviation_vectors.log deviation_meter_2.out
  result deviation_meter_2 1
fi

bench pairing pairing_tb "$UNIT/pairing_tb.sv" "$RTL/front_end.sv" "$RTL/deviation_meter.sv" "$RTL/sync_2ff.sv" \
  "$RTL/clock_gate.sv"

python3 "$UNIT/stream.py" stream_a.hex 11 40000
python3 "$UNIT/stream.py" stream_b.hex 12 40000
if build front_end front_end_tb "$UNIT/front_end_tb.sv" "$RTL/front_end.sv" "$RTL/deviation_meter.sv" \
  "$RTL/tuner_rx.sv" "$RTL/sync_2ff.sv" "$RTL/clock_gate.sv"; then
  ./obj_front_end/tb > front_end.out 2>&1
  grep -q "simulation done" front_end.out && python3 "$UNIT/check_front_end.py" front_end.log >> front_end.out 2>&1
  result front_end $?
else
  result front_end 1
fi

python3 "$UNIT/softbit_order.py" .
bench softbit_port softbit_port_tb -DFUNCTIONAL "$UNIT/softbit_port_tb.sv" "$RTL/softbit_port.sv" "$RTL/sram_sp.sv" \
  "$RTL/clock_gate.sv" $SRAM_MODELS

bench mbist mbist_tb -DFUNCTIONAL "$UNIT/mbist_tb.sv" "$RTL/mbist.sv" "$RTL/sram_sp.sv" "$RTL/clock_gate.sv" \
  $SRAM_MODELS

grep -h -E "pairs|pairing:|boundar|cycles|symbols|run with" deviation_meter_2.out pairing.out front_end.out \
  softbit_port.out mbist.out 2> /dev/null | grep -v -e "^- " -e "^FAIL"
echo "front units: $PASSED passed, $FAILED failed"
[ "$FAILED" = 0 ]
