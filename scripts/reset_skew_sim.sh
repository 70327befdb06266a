#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/reset_skew_sim.sh [--sweep core|register] [--case DIR --expect-fail]" >&2
  exit 2
}

fail() {
  echo "reset_skew_sim: FAIL, $*"
  exit 1
}

case_dir=""
expect_fail=0
sweeps="core register"
while (($#)); do
  case "$1" in
    --sweep)
      (($# >= 2)) || usage
      [[ "$2" == core || "$2" == register ]] || usage
      sweeps="$2"
      shift 2
      ;;
    --case)
      (($# >= 2)) || usage
      case_dir="${2%/}"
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
if ((expect_fail)) && [[ -z "$case_dir" ]]; then
  usage
fi

start=$SECONDS

# TOOLS AND INPUTS
for tool in yosys yosys-config iverilog vvp python3 sha256sum timeout xargs; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
bank_model="$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"
simcells="$(yosys-config --datdir)/simcells.v"
synth_script=tb/reset_skew/synth.tcl
flop_models=tb/reset_skew/skew_flops.v
slice_model=tb/reset_skew/rpb_slice_stub.sv
bench=tb/reset_skew/rpb_reset_skew_tb.sv
gate_model=tb/scan/ICGx1_ASAP7_75t_R.v
for file in design.json "$bank_model" "$simcells" "$synth_script" "$flop_models" "$slice_model" "$bench" "$gate_model" \
    rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v; do
  [[ -f "$file" ]] || fail "missing file $file"
done

work=build/skew/design
if [[ -n "$case_dir" ]]; then
  [[ -d "$case_dir" ]] || fail "missing folder $case_dir"
  work="build/skew/$(basename "$case_dir")"
fi
rm -rf "$work"
mkdir -p "$work" build/skew/netlists

# RTL FILE LIST
# The RTL comes from design.json. Each file of a case folder stands in for the
# RTL file of the same name.
python3 - design.json > "$work/rtl.list" <<'EOF' || fail "design.json cannot be read"
import glob, json, sys
design = json.load(open(sys.argv[1]))
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"no file matches {pattern}")
    print("\n".join(matches))
EOF
[[ -s "$work/rtl.list" ]] || fail "design.json lists no RTL"

if [[ -n "$case_dir" ]]; then
  shopt -s nullglob
  case_files=("$case_dir"/*.sv)
  shopt -u nullglob
  ((${#case_files[@]})) || fail "no .sv file in $case_dir"
  for case_file in "${case_files[@]}"; do
    name=$(basename "$case_file")
    replaced=$(grep "/$name\$" "$work/rtl.list" || true)
    [[ $(wc -w <<< "$replaced") -eq 1 ]] || fail "$case_file does not match exactly one RTL file"
    sed -i "s|^$replaced\$|$case_file|" "$work/rtl.list"
    echo "reset_skew_sim: $case_file replaces $replaced"
  done
fi

# MACRO PORTS
# Yosys reads the bank model only for its ports, and its parser rejects the
# kit model's specify block, so a copy without it is read.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$bank_model" > "$work/fakeram_256x128.v"
! grep -q 'specify' "$work/fakeram_256x128.v" || fail "the specify block of $bank_model was not removed"
lib_files="$gate_model rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v $work/fakeram_256x128.v"

# NETLIST
# A netlist is kept for each set of inputs, named by their hash.
key=$( (yosys -V; cat "$synth_script"; for file in $lib_files $(cat "$work/rtl.list"); do echo "$file"; cat "$file"; done) \
  | sha256sum | cut -c1-16)
netlist="build/skew/netlists/$key.v"
if [[ -s "$netlist" ]]; then
  echo "reset_skew_sim: netlist $netlist from an earlier run"
else
  if ! SKEW_LIB_FILES="$lib_files" SKEW_RTL_FILES="$(tr '\n' ' ' < "$work/rtl.list")" SKEW_NETLIST="$netlist.partial" \
      timeout 300 yosys -q -l "$work/synth.log" -c "$synth_script" > /dev/null 2>&1; then
    grep -i 'error' "$work/synth.log" | head -n 10 || true
    rm -f "$netlist.partial"
    fail "synthesis failed, see $work/synth.log"
  fi
  [[ -s "$netlist.partial" ]] || fail "synthesis wrote no netlist, see $work/synth.log"
  mv "$netlist.partial" "$netlist"
  echo "reset_skew_sim: netlist $netlist synthesized"
fi
flops=$(grep -c '^ *\\\$_DFF_P[N01]*_ ' "$netlist" || true)
((flops > 0)) || fail "no flop in $netlist"

# GATE MODELS
# The combinational cells come from Yosys's own simulation models. Its flops
# are left out, since the check brings its own.
python3 - "$simcells" "$netlist" > "$work/gates.v" <<'EOF' || fail "gate models cannot be taken from $simcells"
import re, sys
text = open(sys.argv[1]).read()
modules = {m.group(1): m.group(0) for m in re.finditer(r"^module \\(\$_\w+_)\s*\(.*?^endmodule", text, re.S | re.M)}
used = set(re.findall(r"^\s*\\(\$_\w+_)\s", open(sys.argv[2]).read(), re.M))
own = {"$_DFF_P_", "$_DFF_PN0_", "$_DFF_PN1_"}
missing = sorted(used - own - set(modules))
if missing:
    sys.exit("no model for " + " ".join(missing))
for name in sorted(used - own):
    print(modules[name])
EOF

# COMPILE
if ! timeout 120 iverilog -g2012 -o "$work/sim.vvp" -s rpb_reset_skew_tb \
    "$flop_models" "$work/gates.v" "$netlist" "$slice_model" "$bench" > "$work/compile.log" 2>&1; then
  head -n 20 "$work/compile.log"
  fail "compile error, see $work/compile.log"
fi

# SIMULATE
# Each run has its own flop delays (seed) and its own phase of reg_clk against
# clk (ps). The core sweep moves the fall of rst_n across both handshake edges,
# the register sweep moves reg_rst_n across the edges of a HOLD in flight.
# The longer register runs are started first.
runs="1:0 2:130 3:370 4:500 5:620 6:810 7:250 8:940"
jobs=""
for sweep in $(tr ' ' '\n' <<< "$sweeps" | sort -r); do
  for run in $runs; do
    jobs="$jobs $run:$sweep"
  done
done
export work
echo $jobs | tr ' ' '\n' | xargs -P 4 -I {} bash -c '
  IFS=: read -r seed phase sweep <<< "$1"
  timeout 600 vvp -n "$work/sim.vvp" +seed=$seed +phase_ps=$phase +sweep=$sweep \
    +skew_table="$work/${sweep}_skew_seed$seed.txt" > "$work/${sweep}_seed$seed.log" 2>&1
  echo $? > "$work/${sweep}_seed$seed.status"
' run {}

# RESULTS
declare -A kind_misses=()
failed_runs=0
for job in $jobs; do
  IFS=: read -r seed phase sweep <<< "$job"
  log="$work/${sweep}_seed$seed.log"
  status=$(cat "$work/${sweep}_seed$seed.status" 2>/dev/null || echo missing)
  if [[ "$sweep" == core ]]; then
    prefix="RESET SKEW"
    kinds="request acknowledge"
    pattern='missed \(request edge ([0-9]+), acknowledge edge ([0-9]+)\)'
  else
    prefix="REGISTER RESET SKEW"
    kinds="request command answer acknowledge"
    pattern='missed \(request edge ([0-9]+), command edges ([0-9]+), answer edges ([0-9]+), acknowledge edges ([0-9]+)\)'
  fi
  result=$(grep "^$prefix \(PASS\|FAIL\)" "$log" | tail -n 1 || true)
  if [[ "$status" == 124 ]]; then
    fail "$sweep run of seed $seed timed out after 600 s, see $log"
  fi
  if [[ -z "$result" || "$status" != 0 ]]; then
    tail -n 5 "$log"
    fail "$sweep run of seed $seed ended without a result (exit $status), see $log"
  fi
  echo "reset_skew_sim: $result"
  if [[ "$result" == "$prefix FAIL"* ]]; then
    failed_runs=$((failed_runs + 1))
    grep -m 3 '^SKEW MISS' "$log" || true
    grep -m 1 '^SKEW REPEAT' "$log" | sed "s|^SKEW REPEAT|  repeat with: vvp -n $work/sim.vvp|" || true
    [[ "$result" =~ $pattern ]] || fail "$sweep run of seed $seed: ${result#$prefix FAIL: }"
    index=1
    for kind in $kinds; do
      kind_misses[$sweep $kind]=$(( ${kind_misses[$sweep $kind]:-0} + BASH_REMATCH[index] ))
      index=$((index + 1))
    done
  fi
done
seconds=$((SECONDS - start))

summary=""
uncaught=""
for sweep in $sweeps; do
  if [[ "$sweep" == core ]]; then
    kinds="request acknowledge"
  else
    kinds="request command answer acknowledge"
  fi
  for kind in $kinds; do
    count=${kind_misses[$sweep $kind]:-0}
    summary="$summary, $sweep $kind edge $count"
    ((count > 0)) || uncaught="$uncaught $sweep/$kind"
  done
done
summary=${summary#, }

# A bad input must be caught at every edge of every sweep that ran.
if ((expect_fail)); then
  if [[ -z "$uncaught" ]]; then
    echo "reset_skew_sim: PASS, $case_dir is caught at every edge, scenarios missed at $summary (${seconds} s)"
    exit 0
  fi
  fail "$case_dir is not caught at every edge, scenarios missed at $summary (${seconds} s)"
fi

if ((failed_runs > 0)); then
  fail "$failed_runs runs failed, scenarios missed at $summary, see $work (${seconds} s)"
fi
echo "reset_skew_sim: PASS, $(wc -w <<< "$jobs") runs, sweeps: $sweeps (${seconds} s)"
