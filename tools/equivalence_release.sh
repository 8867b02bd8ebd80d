#!/usr/bin/env bash
set -euo pipefail
netlist=$(readlink -f "$1")
stages=$(readlink -f "$2")
tools=$(dirname "$(readlink -f "$0")")
root=$(dirname "$tools")

# eqcheck refuses paths through a symbolic link and inputs in its own folder
rm -rf "$3"
mkdir -p "$3/inputs/lib"
work=$(readlink -f "$3")
inputs=$work/inputs

cp "$netlist" "$inputs/netlist.v"
cp -r "$stages" "$inputs/stages"
# the mutation script reads cell instances indented by one space, as the layout tool writes them
if [ "${4:-}" = mutate ]; then
  sed -i -E 's/^  ((sg13g2_|RM_)[A-Za-z0-9_]+ )/ \1/' "$inputs/netlist.v"
  python3 "$tools/equivalence_mutate.py" "$inputs/netlist.v"
fi

# reference from the RTL of this checkout
cd "$root"
ref_libs=()
for lib in $SYNTH_LIBS; do
  ref_libs+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${ref_libs[@]}" --threads "$EQUIV_THREADS" \
  --findings "$inputs/findings.txt" -o "$inputs/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || { grep -v '^Warning' "$work/reference.log" | tail -20; exit 1; }

# Branch B's macros and synchronizer stand in generate blocks on the number of branches, which the
# release's sources lack, so the blocks' names are taken out of the reference's instance names for the
# macros and clock gates to pair by name.
sed -i -E 's/\.(g_capture_b|g_branch_b|g_sync_b)\././g' "$inputs/reference.v"

# pads are read by their function, as in the check of the placed netlist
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
