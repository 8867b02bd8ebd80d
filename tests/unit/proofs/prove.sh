#!/bin/sh
# prove.sh NAME OUT [bad]: runs the proof NAME.sby in OUT; with bad, on a copy of the RTL that
# breaks what the proof holds, where it must fail; NAME_single is the same proof with one branch
set -e
name=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/$name" "$out/rtl"
mkdir -p "$out/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"

cp "$here"/*.sv "$out/"

# bad inputs: a data subcarrier right after the first reference of a sideband; a slope taken
# from zero instead of from the base; a twiddle fill that takes its fine factor from the read data
# register; a symbol of eight cycles, shorter than a transform; an SPI write that takes its address
# at bit 30, while the held bit is still inverted in the mutant
base=${name%_single}
if [ "$3" = bad ]; then
  case $base in
    channel_order) sed -i '183s/position <= 5.d0;/position <= 5'"'"'d1;/' "$out/rtl/postproc.sv" ;;
    first_base) sed -i 's/assign slope = raw - stale;/assign slope = raw;/' "$out/first_base.sv" ;;
    twiddle_read) sed -i 's/twiddle_cos <= fine_re;/twiddle_cos <= entry_cos;/' "$out/rtl/fft_engine.sv" ;;
    boundary_idle) sed -i 's/localparam int SYMBOL = 2160 \* 140;/localparam int SYMBOL = 8;/' "$out/boundary_idle.sv" ;;
    frame_addr_hold) sed -i 's/end else if (!frame_done \&\& last_bit \&\& !read_frame) begin/end else if (!frame_done \&\& bit_count == 5'"'"'d30 \&\& !read_frame) begin/' "$out/rtl/spi_slave.sv" ;;
  esac
  diff -rq "$root/rtl" "$out/rtl" > /dev/null && diff -q "$here/$base.sv" "$out/$base.sv" > /dev/null \
    && { echo "no bad input for $name"; exit 2; }
fi

sed "s#^rtl/#$out/rtl/#; s#^tests/unit/proofs/#$out/#" "$here/$name.sby" > "$out/$name.sby"
cd "$out"
status=0
sby -f "$name.sby" > "$name.log" 2>&1 || status=$?
tail -1 "$name.log"
if [ "$3" = bad ]; then
  test $status -ne 0 && grep -q "DONE (FAIL" "$name.log"
else
  test $status -eq 0 && grep -q "DONE (PASS" "$name.log"
fi
