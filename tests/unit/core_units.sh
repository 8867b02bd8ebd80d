#!/bin/sh
# Unit testbenches of the transform engine, post-processing, sequencer and SPI.
# Usage: tests/unit/core_units.sh [build folder], from the repository root.
ROOT=$(pwd)
OUT=${1:-build/unit/core}
UNIT=$ROOT/tests/unit
RTL=$ROOT/rtl
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog
SRAM_MODELS="$SRAM/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
# clock gates and reset multiplexers are kit cells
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

# build a testbench and run it with its plusargs, passing on its own pass line only
bench() {
  name=$1
  pass=$2
  plusargs=$3
  shift 3
  if $VERILATOR --top-module "${name}_tb" -Mdir "obj_$name" -o tb "$@" $CELLS > "${name}_build.log" 2>&1; then
    "./obj_$name/tb" $plusargs > "$name.out" 2>&1
    grep -q "$pass" "$name.out"
    result "$name" $?
  else
    { grep "%Error" "${name}_build.log"; tail -5 "${name}_build.log"; } > "$name.out"
    result "$name" 1
  fi
}

python3 "$UNIT/fft_engine_vectors.py" fft_vectors > fft_vectors.log 2>&1
bench fft_engine "^PASS" +vectors=fft_vectors -DFUNCTIONAL "$UNIT/fft_engine_tb.sv" "$RTL/twiddle_constants_pkg.sv" \
  "$RTL/fft_engine.sv" "$RTL/twiddle_gen.sv" "$RTL/sram_sp.sv" "$RTL/clock_gate.sv" $SRAM_MODELS

python3 "$UNIT/postproc_vectors.py" run postproc > postproc.out 2>&1
result postproc $?

bench sequencer "^PASS" "" "$UNIT/sequencer_tb.sv" "$RTL/sequencer.sv"

bench spi "^PASS" "" "$UNIT/spi_tb.sv" "$RTL/spi_slave.sv" "$RTL/spi_regs.sv" "$RTL/reset_sync.sv" "$RTL/sync_2ff.sv" \
  "$RTL/clock_gate.sv"

echo "core units: $PASSED passed, $FAILED failed"
[ "$FAILED" = 0 ]
