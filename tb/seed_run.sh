#!/usr/bin/env bash
# One run of the seed regression: seed_run.sh BINARY LOGDIR REVISION TEST SEED
# Prints "ok" or "FAIL" with the run's name; keeps the bench's summary lines.
set -u
binary=$1; logdir=$2; revision=$3; test=$4; seed=$5
extra=""
[ "$revision" = eco ] && extra="+eco"
log=$logdir/${revision}_${test}_${seed}.log
"$binary" +test="$test" +seed="$seed" $extra > "$log.full" 2>&1
status=$?
grep -E '^(BENCH|FIGURE|ERROR|Error|%Error|Scoreboard)|^  (map beats|frames|runs|golden beats|errors) ' "$log.full" | head -40 > "$log"
echo "exit $status" >> "$log"
rm -f "$log.full"
if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
  echo "ok $revision $test $seed"
else
  echo "FAIL $revision $test $seed"
fi
