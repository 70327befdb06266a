#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/reset_random_start.sh [--case FILE --expect-fail]" >&2
  exit 2
}

fail() {
  echo "reset_random_start: FAIL, $*"
  exit 1
}

case_file=""
expect_fail=0
while (($#)); do
  case "$1" in
    --case)
      (($# >= 2)) || usage
      case_file="$2"
      shift 2
      ;;
    --expect-fail)
      expect_fail=1
      shift
      ;;
    *)
      usage
      ;;
  esac
done
if ((expect_fail)) && [[ -z "$case_file" ]]; then
  usage
fi

start=$SECONDS

# TOOLS AND INPUTS
for tool in verilator make g++ python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
bank_model="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
gate_model=tb/scan/ICGx1_ASAP7_75t_R.v
for file in design.json "$bank_model" "$gate_model" rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v; do
  [[ -f "$file" ]] || fail "missing file $file"
done

work=build/randstart/design
if [[ -n "$case_file" ]]; then
  [[ -f "$case_file" ]] || fail "missing file $case_file"
  work="build/randstart/$(basename "$case_file" .sv)"
fi
rm -rf "$work"
mkdir -p "$work"

# FILE LISTS AND RUN ARGUMENTS
# RTL, bench and the plusargs of the resets run all come from design.json.
python3 - design.json "$work" <<'EOF' || fail "design.json cannot be read"
import glob, json, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]

def expand(patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"no file matches {pattern}")
        files += matches
    return files

runs = [args for args in bench["plusargs"] if "+test=resets" in args.split()]
if len(runs) != 1:
    sys.exit(f"design.json has {len(runs)} resets runs, expected exactly one")
open(f"{work}/rtl.list", "w").write("\n".join(expand(design["files"])) + "\n")
open(f"{work}/bench.list", "w").write("\n".join(expand(bench["files"])) + "\n")
open(f"{work}/bench.top", "w").write(bench["top"] + "\n")
open(f"{work}/run.args", "w").write(runs[0] + "\n")
EOF
bench_top=$(cat "$work/bench.top")
read -r -a run_args < "$work/run.args"
[[ -s "$work/rtl.list" && -s "$work/bench.list" ]] || fail "design.json lists no RTL or no bench"

if [[ -n "$case_file" ]]; then
  module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$case_file" | head -n 1)
  [[ -n "$module" ]] || fail "no module in $case_file"
  replaced=$(xargs grep -l "^module[[:space:]]\+$module\b" < "$work/rtl.list" || true)
  [[ $(wc -w <<< "$replaced") -eq 1 ]] || fail "module $module of $case_file is not in exactly one RTL file"
  grep -vxF "$replaced" "$work/rtl.list" > "$work/rtl.list.case"
  echo "$case_file" >> "$work/rtl.list.case"
  mv "$work/rtl.list.case" "$work/rtl.list"
  echo "reset_random_start: $case_file replaces $replaced"
fi

# BANK MODEL
# The kit model ORs a write into the old word, so the write is replaced by a
# plain one as the silicon does.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$bank_model" > "$work/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v" || fail "the write of $bank_model was not found"

# COMPILE
# The model runs on one thread and the C++ is built with two jobs. The bench's
# main initial block becomes one coroutine of about 250,000 lines, which g++
# takes over ten minutes to optimize and under one minute to compile at -O0.
# --x-initial unique lets +verilator+rand+reset+2 give every variable a random
# start value.
if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps --threads 1 -j 2 \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    --top-module "$bench_top" --Mdir "$work/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$work/fakeram_256x128.v" rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v "$gate_model" \
    $(cat "$work/rtl.list") $(cat "$work/bench.list") > "$work/compile.log" 2>&1; then
  grep '%Error' "$work/compile.log" | head -n 20 || tail -n 20 "$work/compile.log"
  fail "compile error or time-out, see $work/compile.log"
fi
[[ -x "$work/obj/bench" ]] || fail "no bench binary, see $work/compile.log"
echo "reset_random_start: compiled in $((SECONDS - start)) s, $(verilator --version)"

# RUNS
# Each start seed runs twice. The edge start lets both resets fall 1 ps after
# time zero and is the one judged. The time-zero start keeps the bench's usual
# start, with both resets low from time zero.
seeds=({1..40})
known_cause="both resets start low, so Verilator sees no falling edge and the reset synchronizers clear at the first edge of their clock instead of on the level as in silicon"
results="$work/results.txt"
{
  echo "# columns: seed, start, result, first error"
  echo "# known miss: $known_cause"
} > "$results"

run_one() {
  local seed=$1
  local start_name=$2
  local log="$work/run_${start_name}_${seed}.log"
  local extra=()
  local status
  if [[ "$start_name" == edge ]]; then
    extra=(+reset_edge_start)
  fi

  # A failing bench can stop with an abort, so core dumps are turned off
  set +e
  (
    ulimit -c 0
    timeout 120 "$work/obj/bench" +verilator+rand+reset+2 "+verilator+seed+$seed" "${run_args[@]}" "${extra[@]}"
  ) > "$log" 2>&1
  status=$?
  set -e

  run_error=$(grep -m 1 -o '\(bench\|model\): .*' "$log" || true)
  run_error_ps=$(sed -n 's/^\[\([0-9]\+\)\] %Error.*/\1/p' "$log" | head -n 1)
  if ((status == 124)); then
    run_result=TIMEOUT
    run_error="no result after 120 s"
  elif ((status == 0)) && grep -q '^BENCH PASS' "$log"; then
    run_result=PASS
  elif grep -q '^BENCH FAIL\|%Error' "$log"; then
    run_result=FAIL
    [[ -n "$run_error" ]] || run_error=$(grep -m 1 '%Error' "$log")
  else
    run_result=UNREAD
    run_error="no bench result (exit $status)"
  fi
}

edge_failed=()
zero_failed=()
unread=()
for seed in "${seeds[@]}"; do
  run_one "$seed" edge
  edge_result=$run_result
  edge_error=$run_error
  run_one "$seed" zero
  zero_result=$run_result
  zero_error=$run_error
  zero_error_ps=$run_error_ps

  if [[ "$edge_result" == TIMEOUT || "$edge_result" == UNREAD || "$zero_result" == TIMEOUT || "$zero_result" == UNREAD ]]; then
    unread+=("$seed")
  fi
  if [[ "$edge_result" == FAIL ]]; then
    echo "reset_random_start: seed $seed edge start FAIL, $edge_error"
    edge_failed+=("$seed")
  fi

  # A time-zero run is a known miss only when the edge run of the same seed
  # passes and the first error comes inside the power-up reset, which lasts
  # 40 ns (40,000 ps in the error lines).
  if [[ "$zero_result" == PASS ]]; then
    :
  elif [[ "$edge_result" == PASS && "$zero_result" == FAIL && -n "$zero_error_ps" ]] && ((zero_error_ps < 40000)); then
    zero_result="KNOWN MISS"
    echo "KNOWN MISS seed $seed time-zero start, $zero_error, because $known_cause"
  else
    echo "reset_random_start: seed $seed time-zero start $zero_result, $zero_error"
    zero_failed+=("$seed")
  fi
  echo "reset_random_start: seed $seed edge $edge_result, time-zero $zero_result"
  echo "$seed edge $edge_result ${edge_error:--}" >> "$results"
  echo "$seed time-zero $zero_result ${zero_error:--}" >> "$results"
done

# VERDICT
seconds=$((SECONDS - start))
if ((${#unread[@]})); then
  fail "no bench result or a time-out on seeds ${unread[*]}, see the logs in $work (${seconds} s)"
fi
edge_passed=$((${#seeds[@]} - ${#edge_failed[@]}))
if ((expect_fail)); then
  if ((${#edge_failed[@]})); then
    echo "reset_random_start: PASS, $case_file is caught by the edge start on seeds ${edge_failed[*]} (${seconds} s)"
    exit 0
  fi
  fail "$case_file is not caught on any of ${#seeds[@]} seeds (${seconds} s)"
fi
if ((${#edge_failed[@]} || ${#zero_failed[@]})); then
  fail "edge start failed on seeds ${edge_failed[*]:-none}, time-zero start failed other than the known miss on seeds ${zero_failed[*]:-none}, see $results (${seconds} s)"
fi
echo "reset_random_start: PASS, edge start passed $edge_passed of ${#seeds[@]} seeds, results in $results (${seconds} s)"
