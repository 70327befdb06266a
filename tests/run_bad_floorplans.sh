#!/usr/bin/env bash
set -u -o pipefail

PROJECT_DIR=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
# The flow runs in $FLOW_HOME, so every path is made absolute here.
OUT=$(realpath -m "${OUT:-$PROJECT_DIR/build/targets/bad_floorplans}")
SLICE_PLACED_ODB=$(realpath -m "${SLICE_PLACED_ODB:-$PROJECT_DIR/build/flow/rpb_slice/place.odb}")
SLICE_FINAL_ODB=$(realpath -m "${SLICE_FINAL_ODB:-$PROJECT_DIR/build/flow/rpb_slice/results/asap7/rpb_slice/base/6_final.odb}")
TOP_PLACED_ODB=$(realpath -m "${TOP_PLACED_ODB:-$PROJECT_DIR/build/flow/adularia_rpb/place.odb}")
TOP_FINAL_ODB=$(realpath -m "${TOP_FINAL_ODB:-$PROJECT_DIR/build/flow/adularia_rpb/results/asap7/adularia_rpb/base/6_final.odb}")
OPENROAD=${OPENROAD:-openroad}
LEVELS=${*:-rpb_slice adularia_rpb}

# CASES
# level, database (placed or final), check, case in tests/cases, flow variables that the bad run
# changes, and the FAIL line that the case must give and the good database must not give (an
# extended regular expression). Utilization is judged on the placed database, the rest on the final.
CASES=(
  "rpb_slice|placed|check_utilization|floorplan_slice_core_wide||utilization is .* outside"
  "rpb_slice|placed|check_utilization|floorplan_slice_core_narrow||utilization is .* outside"
  "rpb_slice|final|check_outline|floorplan_slice_notch||die of rpb_slice is not a rectangle"
  "rpb_slice|final|check_outline|floorplan_slice_drain_pin_west||pin dr_valid is not on the east edge"
  "rpb_slice|final|vt_share|floorplan_slvt_heavy||SLVT is .* over 35%"
  "rpb_slice|final|check_spares|floorplan_spares_removed||spare cells are .* outside 2 to 3%"
  "rpb_slice|final|check_layers|floorplan_slice_routing_m6|MAX_ROUTING_LAYER=M6|routes (signals )?up to M6, not M5"
  "adularia_rpb|final|check_outline|floorplan_top_tall||the die is .* outside 1.9 to 2.1:1"
  "adularia_rpb|final|check_outline|floorplan_top_cfg_pin_west||pin cfg_req is not on the north edge"
  "adularia_rpb|final|check_outline|floorplan_top_slice_flipped||u_slice_5 has .* pins off its west edge"
  "adularia_rpb|final|check_channels|floorplan_top_slice_moved||channel between u_slice_0 and u_slice_1 is .* outside"
  "adularia_rpb|final|vt_share|floorplan_slvt_heavy||SLVT is .* over 35%"
  "adularia_rpb|final|check_spares|floorplan_spares_removed||spare cells are .* outside 2 to 3%"
  "adularia_rpb|final|check_layers|floorplan_top_mesh_m9_removed||supply net VSS has no wire on M9"
)

# Runs one check on one database through the flow, as flow/flow.mk does.
# $1 level, $2 check, $3 database, $4 log, then extra variables.
run_check() {
  local level=$1 check=$2 odb=$3 log=$4
  shift 4
  make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PROJECT_DIR/flow/$level/config.mk" \
    WORK_HOME="$OUT/work/$level" NUM_CORES=2 run RUN_SCRIPT="$PROJECT_DIR/scripts/$check.tcl" \
    RUN_LOG_NAME_STEM="$check" CHECK_ODB="$odb" "$@" > "$log" 2>&1
}

mkdir -p "$OUT"
rm -f "$OUT"/*.good.log
cases=0
shown=0
for entry in "${CASES[@]}"; do
  IFS='|' read -r level stage check name variables pattern <<< "$entry"
  [[ " $LEVELS " == *" $level "* ]] || continue
  cases=$((cases + 1))
  case $level.$stage in
    rpb_slice.placed) good=$SLICE_PLACED_ODB ;;
    rpb_slice.final) good=$SLICE_FINAL_ODB ;;
    adularia_rpb.placed) good=$TOP_PLACED_ODB ;;
    adularia_rpb.final) good=$TOP_FINAL_ODB ;;
  esac
  if [[ ! -f $good ]]; then
    echo "FAIL: $name: no good database $good"
    continue
  fi

  # GOOD DATABASE
  # The good run must not give the case's line, or the case would prove nothing.
  good_log="$OUT/$level.$stage.$check.good.log"
  if [[ ! -f $good_log ]]; then
    run_check "$level" "$check" "$good" "$good_log"
    echo "$name: good $stage $level database: $(grep -E "^$check $level" "$good_log" | tail -1)"
  fi
  if ! grep -Eq "^$check $level" "$good_log"; then
    echo "FAIL: $name: $check did not finish on the good database, see $good_log"
    continue
  fi
  if grep -Eq "^FAIL: .*($pattern)" "$good_log"; then
    echo "FAIL: $name: the good database already fails with '$pattern'"
    continue
  fi

  # BAD COPY
  bad="$OUT/$name.$level.odb"
  edit="$OUT/$name.$level.edit.tcl"
  printf 'read_db %s\nsource %s\nwrite_db %s\n' "$good" "$PROJECT_DIR/tests/cases/$name.tcl" "$bad" > "$edit"
  rm -f "$bad"
  if ! BAD_ODB="$bad" "$OPENROAD" -exit -no_init -threads 2 -no_splash "$edit" > "$OUT/$name.$level.edit.log" 2>&1 ||
     [[ ! -f $bad ]]; then
    echo "FAIL: $name: the bad copy could not be made, see $OUT/$name.$level.edit.log"
    continue
  fi

  bad_log="$OUT/$name.$level.log"
  if run_check "$level" "$check" "$bad" "$bad_log" $variables; then
    echo "FAIL: $name: $check passes on the bad copy"
  elif ! grep -Eq "^$check $level" "$bad_log" || ! grep -Eq "^FAIL: .*($pattern)" "$bad_log"; then
    echo "FAIL: $name: $check fails without '$pattern', see $bad_log"
  else
    echo "$name: $check fails as expected: $(grep -Em1 "^FAIL: .*($pattern)" "$bad_log")"
    shown=$((shown + 1))
  fi
done

echo "run_bad_floorplans: $shown of $cases bad inputs fail as expected"
[[ $cases -gt 0 && $shown -eq $cases ]]
