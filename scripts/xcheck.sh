#!/bin/sh
# four-state check that no control output is unknown after reset: xcheck.sh [RTL_DIR]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=$root/build/bench/xcheck
mkdir -p "$work"

list=$work/files.f
echo "$rtl/operand_store_pkg.sv" > "$list"
ls "$rtl"/*.sv | grep -v '/operand_store_pkg\.sv$' >> "$list"
ls "$rtl"/models/*.sv >> "$list"
echo "$root/tb/models/ICGx2_ASAP7_75t_L.sv" >> "$list"
echo "$root/tb/xcheck_tb.sv" >> "$list"

cd "$root"
"$root/tools/four_state_sim.sh" "$list" xcheck_tb > "$work/xcheck.log" 2>&1
status=$?
grep -h 'XCHECK' "$work/xcheck.log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/xcheck.log" | cut -d: -f1)" != "XCHECK PASS" ]; then
  echo "xcheck failed (simulator exit $status), see $work/xcheck.log"
  exit 1
fi
