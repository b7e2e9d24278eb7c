#!/bin/sh
# runs one of the project's own testbenches on the RTL: own_bench.sh TOP RUN RTL_DIR [PLUSARGS...]
# passes only when the simulator exits 0 and the last line is BENCH PASS
set -u
top=$1
run=$2
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "$3" && pwd)
shift 3
work=$root/build/bench/$run
mkdir -p "$work"

list=$work/files.f
echo "$rtl/operand_store_pkg.sv" > "$list"
ls "$rtl"/*.sv | grep -v '/operand_store_pkg\.sv$' >> "$list"
ls "$rtl"/models/*.sv >> "$list"
echo "$root/tb/models/ICGx2_ASAP7_75t_L.sv" >> "$list"
ls "$root"/tests/benches/*.sv >> "$list"

cd "$root"
"$root/tools/four_state_sim.sh" "$list" "$top" "$@" > "$work/run.log" 2>&1
status=$?
grep -h -E '^(BENCH|[a-z_]+: [0-9]+ checks)' "$work/run.log" | head -n 12
if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$work/run.log" || [ "$(tail -n 1 "$work/run.log")" != "BENCH PASS" ]; then
  echo "$run failed (simulator exit $status), see $work/run.log"
  exit 1
fi
