#!/bin/sh
# Unit testbenches of the tuner receiver, front end, soft-bit port and memory BIST.
# Usage: tests/unit/front_units.sh [build folder], from the repository root.
set -e
ROOT=$(pwd)
OUT=${1:-build/rtl_front}
UNIT=$ROOT/tests/unit
RTL=$ROOT/rtl
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS="$SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
VERILATOR="verilator --binary --timing -Wno-fatal"
mkdir -p "$OUT"
cd "$OUT"

python3 "$UNIT/deviation.py" 20000 7 > deviation_vectors.hex
$VERILATOR --top-module deviation_meter_tb -Mdir obj_deviation_meter -o tb \
  "$UNIT/deviation_meter_tb.sv" "$RTL/deviation_meter.sv" > deviation_meter_build.log 2>&1
./obj_deviation_meter/tb | tee deviation_meter.out | grep -q "^UNIT PASS"

python3 "$UNIT/stream.py" stream_a.hex 11 40000
python3 "$UNIT/stream.py" stream_b.hex 12 40000
$VERILATOR --top-module front_end_tb -Mdir obj_front_end -o tb "$UNIT/front_end_tb.sv" \
  "$RTL/front_end.sv" "$RTL/deviation_meter.sv" "$RTL/tuner_rx.sv" "$RTL/sync_2ff.sv" > front_end_build.log 2>&1
./obj_front_end/tb > front_end.out
python3 "$UNIT/check_front_end.py" front_end.log | tee -a front_end.out | grep -q "^UNIT PASS"

python3 "$UNIT/softbit_order.py" .
$VERILATOR -DFUNCTIONAL --top-module softbit_port_tb -Mdir obj_softbit_port -o tb "$UNIT/softbit_port_tb.sv" \
  "$RTL/softbit_port.sv" "$RTL/sram_sp.sv" $SRAM_MODELS > softbit_port_build.log 2>&1
./obj_softbit_port/tb | tee softbit_port.out | grep -q "^UNIT PASS"

$VERILATOR -DFUNCTIONAL --top-module mbist_tb -Mdir obj_mbist -o tb "$UNIT/mbist_tb.sv" \
  "$RTL/mbist.sv" "$RTL/sram_sp.sv" $SRAM_MODELS > mbist_build.log 2>&1
./obj_mbist/tb | tee mbist.out | grep -q "^UNIT PASS"

grep -h -E "pairs|boundar|cycles|symbols|run with" deviation_meter.out front_end.out softbit_port.out mbist.out
echo "unit tests passed"
