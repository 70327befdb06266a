#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
only=${1:-}

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out" || exit 1

passed=0
failed=0

# RUN ONE CONFIGURATION
# A run expected to fail names the property text that its verifier must report.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  [[ -n $only && $name != *$only* ]] && return 0
  local src=$out/$name.m
  local log=$out/$name.log
  local verdict=""

  cp "$here/$model.m" "$src" || verdict="no model source"

  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ -z "$verdict" ] && ! grep -q "^  $key : " "$src"; then
      verdict="no constant $key"
    fi
    [ -z "$verdict" ] && sed -i "s/^  $key : [^;]*;/  $key : $value;/" "$src"
  done

  if [ -z "$verdict" ] && ! rumur --threads "$threads" --deadlock-detection stuck \
      "$src" -o "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    verdict="rumur failed"
  fi
  if [ -z "$verdict" ] && ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
      > "$out/$name.cc.log" 2>&1; then
    verdict="compile failed"
  fi

  local rc=0
  if [ -z "$verdict" ]; then
    timeout "$limit" "$out/$name" > "$log" 2>&1
    rc=$?
    if [ "$rc" -eq 124 ]; then
      verdict="over ${limit} s"
    elif [ "$rc" -ne 0 ] && [ "$rc" -ne 1 ]; then
      verdict="verifier exit $rc"
    elif [ "$rc" -eq 0 ] && ! grep -q "No error found" "$log"; then
      verdict="no result line"
    elif [ "$rc" -eq 1 ] && ! grep -q "error(s) found" "$log"; then
      verdict="no result line"
    fi
  fi

  local reason
  reason=$(grep -m 1 -A 2 'error trace for the error:' "$log" 2> /dev/null | sed -n '3s/^[[:space:]]*//p')
  [ -z "$reason" ] && reason=$(grep -m 1 -o 'liveness property.*violated' "$log" 2> /dev/null)

  local figures
  figures=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" 2> /dev/null | tail -n 1)

  if [ -z "$verdict" ]; then
    if [ "$expect" = pass ]; then
      if [ "$rc" -eq 0 ]; then
        verdict=ok
      else
        verdict="error: $reason"
      fi
    elif [ "$rc" -eq 0 ]; then
      verdict="passed but must fail with \"$expect\""
    elif [[ $reason == *"$expect"* ]]; then
      verdict="ok, fails as expected"
    else
      verdict="failed with another error: $reason"
    fi
  fi

  if [[ $verdict == ok* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-32s %-52s %s\n' "$name" "${figures:-no figures}" "$verdict"
}

# MESSAGE MODEL
check messages_a1 messages pass
check messages_a0 messages pass \
  A1_RULE=false CHECK_A1_ORDER=false
check messages_a0_overtake messages "passed cell overtakes a released cell" \
  A1_RULE=false
check messages_chain_last messages "passed cell overtakes a released cell" \
  RETURN_ON_COUNT=false
check messages_accept_client messages "accept for a context with no cell outstanding" \
  A1_RULE=false CHECK_A1_ORDER=false ACCEPT_CARRIES_CONTEXT=false
check messages_event_return messages "deadlock" \
  EVALUATE_EVERY_CYCLE=false
check messages_event_return_tail_drop messages "deadlock" \
  EVALUATE_EVERY_CYCLE=false DROP_COMMAND=false
check messages_open_tail messages "end of frame lost" \
  KEEP_OPEN_TAIL=false
check messages_close_requeue messages "deadlock" \
  REQUEUE_ON_CLOSE=false
check messages_drop_finish_frame messages "cell read for rel_ after its client was dropped" \
  FINISH_FRAME_ON_DROP=true

# PIPELINE MODEL
check pipeline_a1 pipeline pass
check pipeline_a0 pipeline pass \
  A1_RULE=false CHECK_A1_ORDER=false CHECK_LEAD=true
check pipeline_a0_overtake pipeline "passed cell overtakes a released cell" \
  A1_RULE=false
check pipeline_a0_lead pipeline "overtaking bounded" \
  A1_RULE=false CHECK_A1_ORDER=false CHECK_LEAD=true LEAD_BOUND=4
check pipeline_chain_last pipeline "passed cell overtakes a released cell" \
  RETURN_ON_COUNT=false
check pipeline_event_return pipeline "every release completes" \
  EVALUATE_EVERY_CYCLE=false
check pipeline_no_forward pipeline "cell follows a context the client does not own" \
  FORWARD_READ_CYCLE=false
check pipeline_return_in_flight pipeline "cell follows a context the client does not own" \
  BLOCK_RETURN_IN_FLIGHT=false
check pipeline_no_bypass_read pipeline "drain followed a link entry that was never written" \
  BYPASS_READ=false
check pipeline_no_bypass_held pipeline "drain lost the head of its queue" \
  BYPASS_HELD=false
check pipeline_no_bypass_stalled pipeline "drain followed a link entry that was never written" \
  BYPASS_STALLED=false
check pipeline_no_yield pipeline "store and drain read in one bank" \
  DRAIN_YIELDS=false
check pipeline_open_tail pipeline "end of frame lost" \
  KEEP_OPEN_TAIL=false

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
