#!/bin/sh
# prove.sh NAME OUT [bad]: runs the proof NAME.sby in OUT; with bad, on a copy of the RTL that
# breaks what the proof holds, where it must fail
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
# from zero instead of from the base
if [ "$3" = bad ]; then
  case $name in
    channel_order) sed -i '182s/position <= 5.d0;/position <= 5'"'"'d1;/' "$out/rtl/postproc.sv" ;;
    first_base) sed -i 's/assign slope = raw - stale;/assign slope = raw;/' "$out/first_base.sv" ;;
  esac
  cmp -s "$root/rtl/postproc.sv" "$out/rtl/postproc.sv" && cmp -s "$here/first_base.sv" "$out/first_base.sv" \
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
