#!/usr/bin/env bash
# Usage: prove.sh FOLDER PATCH...
# Run from the project root by make mutant-proofs, which sets MUTANT_RTL to
# the design's source files. Exits 0 only if every patch is proved equivalent.
set -euo pipefail

folder=$1
shift
make=${MAKE:-make}
base=$folder/reference

step() {
  "$make" --no-print-directory -s mutant-step MUTANT_STEP="$1" MUTANT_WORK="$2" MUTANT_BASE="$base"
}

verdict() {
  case $(cat "$1/job/exit") in
    0) echo "equivalent" ;;
    1) echo "not equivalent" ;;
    2) echo "undecided" ;;
    *) echo "no verdict (exit $(cat "$1/job/exit"))" ;;
  esac
}

# REFERENCE
# The RTL of the tree, its netlist, and its proof against that netlist. They
# are kept while the RTL stays the same.
same=yes
for file in $MUTANT_RTL; do
  cmp -s "$file" "$base/$file" || same=no
done
if [ "$same" = no ] || [ "$(cat "$base/job/exit" 2>/dev/null)" != 0 ]; then
  rm -rf "$base"
  mkdir -p "$base"
  cp --parents $MUTANT_RTL "$base"
  start=$SECONDS
  step mutant_synthesis "$base"
  step mutant_reference "$base"
  step check_mutant "$base"
  echo "reference: $(verdict "$base") in $((SECONDS - start)) s"
  if [ "$(cat "$base/job/exit")" != 0 ]; then
    grep 'Verdict:' "$base/job/log.txt" || tail -n 5 "$base/job/log.txt"
    echo "FAIL: the RTL is not proved equal to its own netlist, so no mutant can be proved"
    exit 1
  fi
fi

# MUTANTS
# A patch that no longer applies exactly is a failure, not a skip.
failed=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  work=$folder/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$base/rtl" "$work/rtl"
  if ! patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d "$work" < "$patch" > "$work/patch.log" 2>&1; then
    echo "$name: FAIL, the patch does not apply to the RTL (see $work/patch.log)"
    failed=1
    continue
  fi
  start=$SECONDS
  step mutant_reference "$work"
  step check_mutant "$work"
  result=$(verdict "$work")
  echo "$name: $result in $((SECONDS - start)) s"
  grep 'Verdict:' "$work/job/log.txt" | sed 's/^.*Verdict: /  /' || echo "  no verdict line in $work/job/log.txt"
  [ "$result" = equivalent ] || failed=1
done

exit $failed
