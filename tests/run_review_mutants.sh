#!/bin/sh
# Mutants of the review-case fixes and issue rules, each caught by its directed bench run
#
# usage: tests/run_review_mutants.sh [LIST]
# LIST (default tests/cases/review_mutants.txt) holds lines "PATCH RUN": a
# patch under tests/cases/review_mutants/ that undoes one review-case fix or
# breaks one issue rule in a copy of rtl/, and the bench case (+test=RUN) that
# has to fail on that copy.
# A mutant counts as caught only when its run ends in BENCH FAIL before the
# time-out. A patch that does not apply, a build that fails, a time-out or a
# run that passes fails the check.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
list=${1:-tests/cases/review_mutants.txt}
build=$root/build/review_mutants
period=+period_ns=0.909

cd "$root" || exit 2
if [ ! -f "$list" ]; then
  echo "review_mutants: FAIL, no list $list"
  exit 2
fi

caught=0
missed=0
mutants=0
mkdir -p "$build"

while read -r patch run rest; do
  case "$patch" in
    ''|'#'*) continue ;;
  esac
  if [ -z "$run" ] || [ -n "$rest" ]; then
    echo "review_mutants: FAIL, unparsed line: $patch $run $rest"
    missed=$((missed + 1))
    continue
  fi
  mutants=$((mutants + 1))
  name=$(basename "$patch" .patch)
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl sim tb tests "$work/"
  if ! patch -s -p1 -d "$work" < "tests/cases/review_mutants/$patch"; then
    echo "MISS $name: the patch does not apply"
    missed=$((missed + 1))
    continue
  fi
  if diff -q -r rtl "$work/rtl" > /dev/null; then
    echo "MISS $name: the patch changes nothing"
    missed=$((missed + 1))
    continue
  fi
  if ! (cd "$work" && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
          -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module leeward_viu_tb -f tests/bench.f \
          --Mdir "$work/verilator" -o bench > "$work/build.log" 2>&1); then
    echo "MISS $name: the build failed, see $work/build.log"
    missed=$((missed + 1))
    continue
  fi
  (cd "$work" && timeout 60 "$work/verilator/bench" "+test=$run" $period > "$work/run.log" 2>&1)
  status=$?
  if [ $status -eq 124 ]; then
    echo "MISS $name: run $run timed out"
    missed=$((missed + 1))
  elif grep -q -x 'BENCH FAIL' "$work/run.log"; then
    echo "CAUGHT $name by run $run: $(grep -m 1 -i -E 'error|mismatch|expected' "$work/run.log" | cut -c1-150)"
    caught=$((caught + 1))
  else
    echo "MISS $name: run $run ended with exit $status and no BENCH FAIL"
    missed=$((missed + 1))
  fi
done < "$list"

echo "review_mutants: $caught of $mutants caught, $missed missed"
[ "$mutants" -gt 0 ] && [ "$missed" -eq 0 ]
