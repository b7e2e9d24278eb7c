#!/bin/sh
# fails when a run of tb/operand_store_tb.sv skipped a check for the clock ratio: check_skips.sh BENCH_DIR
set -u
folder=$1
runs=$(ls "$folder"/run.*.log 2>/dev/null | wc -l)
if [ "$runs" -eq 0 ]; then
  echo "no run logs in $folder"
  exit 1
fi
status=0
if grep -H 'clocks not in an 8 to 1 ratio' "$folder"/run.*.log; then
  status=1
fi
if ! grep -h 'a control access is performed' "$folder"/run.test=counters.log; then
  echo "the counters run did not calibrate the access edge"
  status=1
fi
echo "$folder: $runs runs, $(grep -l 'clocks not in an 8 to 1 ratio' "$folder"/run.*.log | wc -l) with a skipped check"
exit $status
