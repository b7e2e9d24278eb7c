#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$(dirname "$(dirname "$here")")/build/murphi}
threads=4
budget=300

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "murphi: $tool not found (apt-get install -y rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# prepare MODEL NAME EXPECT [CONSTANT=VALUE ...]
prepare() {
  model=$1
  name=$2
  expect=$3
  shift 3
  base=$build/${model}_$name
  rm -f "$base" "$base.log"
  cp "$here/$model.m" "$base.m" || return 1
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key : " "$base.m"; then
      echo "$model.m has no constant $key" > "$base.log"
      return 1
    fi
    sed -i "s/^  $key : .*;/  $key : $value;/" "$base.m"
  done

  # one thread for a fault, so its trace is the same every run
  workers=$threads
  [ "$expect" = pass ] || workers=1
  rumur --quiet --threads $workers --pack-state off --deadlock-detection off \
    --output "$base.c" "$base.m" < /dev/null > "$base.log" 2>&1 \
  && cc -O2 -mcx16 -o "$base" "$base.c" -lpthread < /dev/null >> "$base.log" 2>&1
}

# verify MODEL NAME EXPECT, where EXPECT is "pass" or the message that must
# stop the verifier
verify() {
  model=$1
  name=$2
  expect=$3
  base=$build/${model}_$name
  if [ ! -x "$base" ]; then
    reason="$name does not build, see $base.log"
    return 1
  fi

  left=$((deadline - $(date +%s)))
  if [ $left -le 0 ]; then
    reason="$name not started, five minutes used"
    return 1
  fi
  timeout $left "$base" < /dev/null > "$base.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    reason="$name ran past five minutes"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q "No error found" "$base.log"; then
      reason="$name: $(grep -m 1 -A 2 'error trace for\|violated\|not hit' "$base.log" | tr -s '\n\t' '  ')"
      return 1
    fi
    explored=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$base.log" | tail -n 1)
    states=$((states + ${explored:-0}))
    passes=$((passes + 1))
  else
    if [ $status -ne 1 ] || ! grep -q -F "$expect" "$base.log"; then
      reason="$name: fault not caught as \"$expect\", see $base.log"
      return 1
    fi
    faults=$((faults + 1))
  fi
  return 0
}

# run MODEL, with its configurations and faults on standard input, one a
# line as NAME EXPECT [CONSTANT=VALUE ...] and underscores for the spaces of
# EXPECT
run() {
  model=$1
  start=$(date +%s)
  deadline=$((start + budget))
  checks=$(cat)

  # builds, $threads at a time
  count=0
  while read -r name expect settings; do
    expect=$(printf '%s' "$expect" | tr '_' ' ')
    # shellcheck disable=SC2086
    prepare "$model" "$name" "$expect" $settings &
    count=$((count + 1))
    [ $((count % threads)) -ne 0 ] || wait
  done <<EOF
$checks
EOF
  wait

  states=0
  passes=0
  faults=0
  failed=""
  while read -r name expect settings; do
    expect=$(printf '%s' "$expect" | tr '_' ' ')
    if ! verify "$model" "$name" "$expect"; then
      failed=$reason
      break
    fi
  done <<EOF
$checks
EOF

  seconds=$(($(date +%s) - start))
  if [ -n "$failed" ]; then
    echo "$model: FAIL, $failed"
    return 1
  fi
  echo "$model: pass, $passes configurations ($states states) and $faults faults caught in $seconds s"
  return 0
}

result=0

run dispatch <<'EOF' || result=1
p2_qd1_r0 pass QUEUE_DEPTH=1
p2_qd1_r1 pass QUEUE_DEPTH=1 SRAM_STAGES=1
p2_qd2_r0 pass
p2_qd2_r1 pass SRAM_STAGES=1
p4_qd2_r0 pass PARTITIONS=4 SERVICE_CYCLES=3
p4_qd1_r1 pass PARTITIONS=4 SERVICE_CYCLES=3 QUEUE_DEPTH=1 SRAM_STAGES=1
p3_qd2_r1 pass PARTITIONS=3 SERVICE_CYCLES=3 SRAM_STAGES=1
hold_not_on_valid request_duplicated_or_lost HOLD_NOT_ON_VALID=1
stall_from_old_count request_while_the_queue_is_full STALL_FROM_OLD_COUNT=1 SERVICE_CYCLES=3
issue_held_by_hold liveness_property_"drains"_violated ISSUE_HELD_BY_HOLD=1
short_fifo invariant_"output_FIFO_never_full"_failed SHORT_FIFO=1 QUEUE_DEPTH=1 SRAM_STAGES=1
EOF

run pipeline <<'EOF' || result=1
qd1_r0 pass QUEUE_DEPTH=1
qd2_r0 pass
qd1_r1 pass QUEUE_DEPTH=1 SRAM_STAGES=1 LANES=2
qd2_r1 pass SRAM_STAGES=1 LANES=2
short_fifo invariant_"no_stall_while_the_queue_absorbs_the_replays"_failed SHORT_FIFO=1 QUEUE_DEPTH=1 SRAM_STAGES=1 LANES=2
late_pointer FIFO_entry_written_by_another_request LATE_POINTER=1 QUEUE_DEPTH=1 SRAM_STAGES=1 LANES=2
lowest_lane_wins lane_reads_a_stale_or_foreign_word LOWEST_LANE_WINS=1 LANES=2
full_loses_complete liveness_property_"responds"_violated FULL_LOSES_COMPLETE=1 QUEUE_DEPTH=1 LANES=2
queue_newest_first response_overtakes_the_marked_request QUEUE_NEWEST_FIRST=1 LANES=2
EOF

exit $result
