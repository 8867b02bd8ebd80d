#!/usr/bin/env bash
set -euo pipefail
placed_db=$(readlink -f "$1")
stages=$(readlink -f "$2")
tools=$(dirname "$(readlink -f "$0")")
root=$(dirname "$tools")

# eqcheck refuses paths through a symbolic link and inputs in its own folder
rm -rf "$3"
mkdir -p "$3/inputs/lib"
work=$(readlink -f "$3")
inputs=$work/inputs

# netlist from the placed database
PLACED_DB=$placed_db NETLIST_FULL=$work/placed.v NETLIST_SCANLESS=$inputs/netlist.v \
  laypnr -exit "$tools/equivalence_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }
if [ "${4:-}" = mutate ]; then
  python3 "$tools/equivalence_mutate.py" "$inputs/netlist.v"
fi

# reference from the RTL, without the scan outputs
cd "$root"
ref_libs=()
for lib in $SYNTH_LIBS; do
  ref_libs+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${ref_libs[@]}" --remove-port scan_out --threads "$EQUIV_THREADS" \
  --findings "$inputs/findings.txt" -o "$inputs/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || { grep -v '^Warning' "$work/reference.log" | tail -20; exit 1; }
cp -r "$stages" "$inputs/stages"

# the checker reads pad cells as boxes, which would leave scan_en free behind its pad, so it gets a
# copy of the pad library without the pad_cell flag and reads each pad by its function
liberty=()
for lib in $SYNTH_LIBS; do
  if [ "$lib" = "$IO_LIB_EMPTY" ]; then
    continue
  elif [ "$lib" = "$IO_LIB_SLOW" ]; then
    sed '/pad_cell : true;/d' "$lib" > "$inputs/lib/$(basename "$lib")"
    liberty+=("'inputs/lib/$(basename "$lib")'")
  else
    liberty+=("'$lib'")
  fi
done
clocks=()
for clock in $EQUIV_CLOCKS; do
  clocks+=("'$clock'")
done
sed -e "s|@TOP@|$TOP|" \
    -e "s|@LIBERTY@|$(IFS=,; echo "${liberty[*]}" | sed 's/,/, /g')|" \
    -e "s|@CLOCKS@|$(IFS=,; echo "${clocks[*]}" | sed 's/,/, /g')|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    "$tools/equivalence_job.yaml.in" > "$work/job.yaml"

# only exit 0 is a proof; 1 is a difference and 2 no answer
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict|diagnosis|Found difference' eqcheck.out | cut -c 1-400 || true
echo "equivalence: exit $status"
exit $status
