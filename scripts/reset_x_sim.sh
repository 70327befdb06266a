#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/reset_x_sim.sh [--case FILE [--expect-unknown]] [+plusarg ...]" >&2
  exit 2
}

fail() {
  echo "reset_x_sim: FAIL, $*"
  exit 1
}

case_file=""
expect_unknown=0
plusargs=()
while (($#)); do
  case "$1" in
    --case)
      (($# >= 2)) || usage
      case_file="$2"
      shift 2
      ;;
    --expect-unknown)
      expect_unknown=1
      shift
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *)
      usage
      ;;
  esac
done
if ((expect_unknown)) && [[ -z "$case_file" ]]; then
  usage
fi

start=$SECONDS

# TOOLS AND INPUTS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
kit_verilog="$FLOW_HOME/platforms/asap7/verilog"
bank_model="$kit_verilog/fakeram_256x128.v"
bench=tb/reset_x/rpb_reset_x_tb.sv
gate_model=tb/reset_x/ICGx1_ASAP7_75t_R.sv
for file in design.json "$bank_model" "$bench" "$gate_model" rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v; do
  [[ -f "$file" ]] || fail "missing file $file"
done

work=build/xsim/design
if [[ -n "$case_file" ]]; then
  [[ -f "$case_file" ]] || fail "missing file $case_file"
  work="build/xsim/$(basename "$case_file" .sv)"
fi
rm -rf "$work"
mkdir -p "$work"

# RTL FILE LIST
# The RTL comes from design.json. A case file stands in for the RTL file
# that holds the module of the same name.
python3 - design.json > "$work/rtl.list" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"no file matches {pattern}")
    print("\n".join(matches))
EOF
[[ -s "$work/rtl.list" ]] || fail "design.json lists no RTL"

if [[ -n "$case_file" ]]; then
  module=$(sed -n 's/^module[[:space:]]\+\([A-Za-z0-9_]\+\).*/\1/p' "$case_file" | head -n 1)
  [[ -n "$module" ]] || fail "no module in $case_file"
  replaced=$(xargs grep -l "^module[[:space:]]\+$module\b" < "$work/rtl.list" || true)
  [[ $(wc -w <<< "$replaced") -eq 1 ]] || fail "module $module of $case_file is not in exactly one RTL file"
  grep -vxF "$replaced" "$work/rtl.list" > "$work/rtl.list.case"
  echo "$case_file" >> "$work/rtl.list.case"
  mv "$work/rtl.list.case" "$work/rtl.list"
  echo "reset_x_sim: $case_file replaces $replaced"
fi

# BANK MODEL
# Icarus rejects the edge path in the kit model's specify block, so the block
# is left out. The kit model ORs a write into the old word, which leaves
# unknown bits in every stored cell because the contents start unknown, so the
# write is replaced by a plain one as the silicon does.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$bank_model" > "$work/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram_256x128.v" || fail "the write of $bank_model was not found"
! grep -q 'specify' "$work/fakeram_256x128.v" || fail "the specify block of $bank_model was not removed"

# COMPILE
if ! timeout 120 iverilog -g2012 -o "$work/sim.vvp" -s rpb_reset_x_tb \
    $(cat "$work/rtl.list") \
    rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v "$work/fakeram_256x128.v" \
    "$gate_model" "$bench" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects in always_' "$work/compile.log" | head -n 20
  fail "compile error, see $work/compile.log"
fi

# SIMULATE
# A register behind a clock gate with an unknown enable can load or hold in
# silicon, and Icarus always loads. The bench therefore runs twice, the second
# time with such gates kept shut. Each run is judged on its own, and a bad
# input counts as caught when either run finds an unknown output.
for gates in open shut; do
  run_plusargs=("${plusargs[@]}")
  if [[ "$gates" == shut ]]; then
    run_plusargs+=(+unknown_gates_shut)
  fi
  log="$work/sim_$gates.log"

  set +e
  timeout 120 vvp -n "$work/sim.vvp" "${run_plusargs[@]}" > "$log" 2>&1
  status=$?
  set -e
  grep '^RESET X' "$log" || true
  result=$(grep '^RESET X \(PASS\|FAIL\)' "$log" | tail -n 1 || true)
  seconds=$((SECONDS - start))

  if ((status == 124)); then
    fail "simulation with unknown gate enables $gates timed out after 120 s, see $log"
  fi
  if [[ -z "$result" ]]; then
    tail -n 5 "$log"
    fail "simulation with unknown gate enables $gates ended without a result (exit $status), see $log"
  fi

  if ((expect_unknown)); then
    if [[ "$result" =~ ^RESET\ X\ FAIL:\ ([1-9][0-9]*)\ unknown ]]; then
      echo "reset_x_sim: PASS, $case_file is caught with ${BASH_REMATCH[1]} unknown samples, unknown gate enables $gates (${seconds} s)"
      exit 0
    fi
    continue
  fi

  if ((status != 0)) || [[ "$result" != "RESET X PASS"* ]]; then
    fail "${result#RESET X FAIL: }, unknown gate enables $gates (${seconds} s), see $log"
  fi
  echo "reset_x_sim: unknown gate enables $gates, ${result#RESET X PASS: }"
done

if ((expect_unknown)); then
  fail "$case_file is not caught with unknown gate enables open or shut (${seconds} s)"
fi
echo "reset_x_sim: PASS, with unknown gate enables open and shut (${seconds} s)"
