#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_targets.sh   Measure the design targets that sign-off leaves
# ------------------------------------------------------------------
set -u -o pipefail

usage() {
  cat <<'EOF'
usage: scripts/targets/run_targets.sh [options]

  --core-odb FILE         core database (skew, area, IR; views if none given)
  --core-signoff DIR      core sign-off folder: layout/final.v and parasitics/
  --core-netlist FILE     core netlist for flat timing
  --core-spef-slow FILE   core parasitics, slow corner
  --core-spef-fast FILE   core parasitics, fast corner
  --core-logs "FILES"     flow logs whose hold repair is counted
  --chip-odb FILE         chip database (IR; views if none given)
  --chip-signoff DIR      chip sign-off folder
  --chip-netlist FILE     chip netlist for flat timing
  --chip-spef-slow FILE   chip parasitics, slow corner
  --chip-spef-fast FILE   chip parasitics, fast corner
  --only LIST             skew,clear,insertion,area,flat,ir (default: all)
  --out DIR               results (default: build/targets/run)
  --skew-limit NS         default 0.6
  --insertion-limit NS    default 3.5
  --hold-limit PCT        default 8
  --util-limit PCT        default 53
  --ir-limit PCT          default 2
  --shift-window FROM:TO  shift part of the shift workload, for IR
  --threads N             default 2
EOF
}

# ------------------------------------------------------------------
# Options
# ------------------------------------------------------------------
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
TARGETS=$ROOT/scripts/targets
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
THREADS=2

CORE_ODB= CORE_SIGNOFF= CORE_NETLIST= CORE_SPEF_SLOW= CORE_SPEF_FAST= CORE_LOGS=
CHIP_ODB= CHIP_SIGNOFF= CHIP_NETLIST= CHIP_SPEF_SLOW= CHIP_SPEF_FAST=
ONLY=skew,clear,insertion,area,flat,ir
OUT=$ROOT/build/targets/run
SKEW_LIMIT=0.6 INSERTION_LIMIT=3.5 HOLD_LIMIT=8 UTIL_LIMIT=53 IR_LIMIT=2 SHIFT_WINDOW=

while [ $# -gt 0 ]; do
  case $1 in -h|--help) usage; exit 0 ;; esac
  [ $# -ge 2 ] || { echo "run_targets: $1 needs a value"; exit 2; }
  case $1 in
    --core-odb)        CORE_ODB=$2 ;;
    --core-signoff)    CORE_SIGNOFF=$2 ;;
    --core-netlist)    CORE_NETLIST=$2 ;;
    --core-spef-slow)  CORE_SPEF_SLOW=$2 ;;
    --core-spef-fast)  CORE_SPEF_FAST=$2 ;;
    --core-logs)       CORE_LOGS=$2 ;;
    --chip-odb)        CHIP_ODB=$2 ;;
    --chip-signoff)    CHIP_SIGNOFF=$2 ;;
    --chip-netlist)    CHIP_NETLIST=$2 ;;
    --chip-spef-slow)  CHIP_SPEF_SLOW=$2 ;;
    --chip-spef-fast)  CHIP_SPEF_FAST=$2 ;;
    --only)            ONLY=$2 ;;
    --out)             OUT=$2 ;;
    --skew-limit)      SKEW_LIMIT=$2 ;;
    --insertion-limit) INSERTION_LIMIT=$2 ;;
    --hold-limit)      HOLD_LIMIT=$2 ;;
    --util-limit)      UTIL_LIMIT=$2 ;;
    --ir-limit)        IR_LIMIT=$2 ;;
    --shift-window)    SHIFT_WINDOW=$2 ;;
    --threads)         THREADS=$2 ;;
    *)                 echo "run_targets: unknown option $1"; usage; exit 2 ;;
  esac
  shift 2
done

mkdir -p "$OUT/logs"
OUT=$(cd "$OUT" && pwd)
SUMMARY=$OUT/summary.txt
: > "$SUMMARY"
FAILED=0

wants() {
  case ",$ONLY," in *",$1,"*) return 0 ;; *) return 1 ;; esac
}

# Runs one measurement: its summary lines go to the summary, its whole
# output to a log. A non-zero exit or no summary line is a failure.
measure() {
  local name=$1 pattern=$2
  shift 2
  local log=$OUT/logs/$name.log
  "$@" > "$log" 2>&1
  local code=$?
  local lines
  lines=$(grep -E "$pattern" "$log")
  if [ -n "$lines" ]; then
    echo "$lines" | tee -a "$SUMMARY"
  fi
  if [ $code -ne 0 ] || [ -z "$lines" ]; then
    [ -z "$lines" ] && echo "$name: no result, exit $code, see $log FAIL" | tee -a "$SUMMARY"
    FAILED=$((FAILED + 1))
  fi
}

need() {
  local what=$1 file=$2
  if [ -z "$file" ] || [ ! -r "$file" ]; then
    echo "$what: ${file:-nothing given} cannot be read FAIL" | tee -a "$SUMMARY"
    FAILED=$((FAILED + 1))
    return 1
  fi
}

# ------------------------------------------------------------------
# Views for flat timing
# ------------------------------------------------------------------
# A sign-off folder gives the routed netlist and extracted parasitics;
# otherwise write_views.tcl writes both from the database.
views() {
  local level=$1 odb=$2 signoff=$3
  local netlist_var=${level^^}_NETLIST slow_var=${level^^}_SPEF_SLOW fast_var=${level^^}_SPEF_FAST
  if [ -n "$signoff" ]; then
    [ -z "${!netlist_var}" ] && printf -v "$netlist_var" %s "$signoff/layout/final.v"
    [ -z "${!slow_var}" ] && printf -v "$slow_var" %s "$signoff/parasitics/slow_1p08V_125C.spef"
    [ -z "${!fast_var}" ] && printf -v "$fast_var" %s "$signoff/parasitics/fast_1p32V_m40C.spef"
  fi
  if [ -z "${!netlist_var}" ] && [ -n "$odb" ]; then
    local folder=$OUT/views/$level
    rm -f "$folder/veneer_$level.v" "$folder/veneer_$level.spef"
    VIEW_ODB=$odb VIEW_NAME=veneer_$level VIEW_OUT=$folder \
      openroad -threads $THREADS -no_init -no_splash -exit "$TARGETS/write_views.tcl" \
      > "$OUT/logs/views_$level.log" 2>&1
    printf -v "$netlist_var" %s "$folder/veneer_$level.v"
    [ -z "${!slow_var}" ] && printf -v "$slow_var" %s "$folder/veneer_$level.spef"
    [ -z "${!fast_var}" ] && printf -v "$fast_var" %s "$folder/veneer_$level.spef"
  fi
}

if wants flat || wants insertion; then
  views core "$CORE_ODB" "$CORE_SIGNOFF"
  views chip "$CHIP_ODB" "$CHIP_SIGNOFF"
elif [ -n "$CORE_SIGNOFF" ]; then
  # skew and clear read the sign-off folder's parasitics too (skew fell
  # back to placement estimates with --only skew before)
  views core "" "$CORE_SIGNOFF"
fi

# ------------------------------------------------------------------
# Skew inside each shift group, core, shift mode
# ------------------------------------------------------------------
if wants skew && need "skew core database" "$CORE_ODB"; then
  for corner in slow fast; do
    spef_var=CORE_SPEF_${corner^^}
    spef=${!spef_var}
    SKEW_ODB=$CORE_ODB SKEW_SDC=$ROOT/constraints/veneer_core_shift.sdc SKEW_CORNER=$corner \
    SKEW_SPEF=$spef SKEW_LIMIT=$SKEW_LIMIT SKEW_OUT=$OUT/skew_$corner.txt \
      measure skew_$corner '^(skew |annotation:)' \
      openroad -threads $THREADS -no_init -no_splash -exit "$TARGETS/clock_skew.tcl"
  done
fi

# ------------------------------------------------------------------
# Soft-reset assertion through clear arcs, core, func mode
# ------------------------------------------------------------------
if wants clear && need "clear core database" "$CORE_ODB"; then
  for corner in slow fast; do
    spef_var=CORE_SPEF_${corner^^}
    TEST_CONTROLS_FREE=0 CLEAR_ODB=$CORE_ODB CLEAR_SDC=$ROOT/constraints/veneer_core_func.sdc \
    CLEAR_CORNER=$corner CLEAR_SPEF=${!spef_var} CLEAR_OUT=$OUT/clear_$corner.txt \
      measure clear_$corner '^(clear |annotation:)' \
      openroad -threads $THREADS -no_init -no_splash -exit "$TARGETS/clear_arcs.tcl"
  done
fi

# ------------------------------------------------------------------
# Insertion from the CLK pad and flat timing, chip and core
# ------------------------------------------------------------------
flat_inputs() {
  local corner=$1 ok=0
  local core_spef_var=CORE_SPEF_${corner^^} chip_spef_var=CHIP_SPEF_${corner^^}
  need "core netlist" "$CORE_NETLIST" || ok=1
  need "chip netlist" "$CHIP_NETLIST" || ok=1
  need "core $corner parasitics" "${!core_spef_var}" || ok=1
  need "chip $corner parasitics" "${!chip_spef_var}" || ok=1
  return $ok
}

for corner in slow fast; do
  wants insertion || wants flat || break
  flat_inputs $corner || continue
  core_spef_var=CORE_SPEF_${corner^^}
  chip_spef_var=CHIP_SPEF_${corner^^}
  export FLAT_CHIP_NETLIST=$CHIP_NETLIST FLAT_CORE_NETLIST=$CORE_NETLIST
  export FLAT_CHIP_SPEF=${!chip_spef_var} FLAT_CORE_SPEF=${!core_spef_var} FLAT_CORNER=$corner

  # The core alone is read as sign-off reads it, with the test
  # controls held by the functional SDC
  if wants insertion; then
    for level in chip core; do
      for mode in func shift; do
        TEST_CONTROLS_FREE=0 FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_LIMIT=$INSERTION_LIMIT \
        FLAT_SDC=$ROOT/constraints/veneer_${level}_$mode.sdc FLAT_OUT=$OUT/insertion_${level}_${mode}_$corner.txt \
          measure insertion_${level}_${mode}_$corner '^(insertion |annotation:)' \
          sta -threads $THREADS -no_init -no_splash -exit "$TARGETS/clock_insertion.tcl"
      done
    done
  fi

  if wants flat; then
    for mode in func shift; do
      FLAT_SDC=$ROOT/constraints/veneer_chip_$mode.sdc FLAT_EXTRA_SDC=$TARGETS/flat_$mode.sdc FLAT_MODE=$mode \
      FLAT_OUT=$OUT/flat_${mode}_$corner.txt \
        measure flat_${mode}_$corner '^(flat |annotation:)' \
        sta -threads $THREADS -no_init -no_splash -exit "$TARGETS/flat_timing.tcl"
    done
  fi
done

# Mean clock arrivals, one line per pad, clock, group, mode and corner,
# from which the core's port budgets are derived
if wants insertion; then
  {
    printf '%-5s %-9s %-11s %-7s %-6s %-6s %8s %9s %7s %9s %10s %5s %s\n' \
      level pad clock group mode corner latest earliest mean port_edge registers sram verdict
    grep '^insertion ' "$SUMMARY" | awk '$8 == "latest" {printf "%-5s %-9s %-11s %-7s %-6s %-6s %8s %9s %7s %9s %10s %5s %s\n",
      $2, $3, $4, $5, $6, $7, $9, $11, $13, $17, $19, $21, $24}'
  } > "$OUT/mean_arrivals.txt"
fi

# ------------------------------------------------------------------
# Hold-buffer area and utilisation, core
# ------------------------------------------------------------------
if wants area && need "area core database" "$CORE_ODB"; then
  AREA_ODB=$CORE_ODB AREA_CONFIG=$ROOT/flow/core/config.mk AREA_PLAN=$ROOT/flow/core/plan.tcl \
  AREA_HOLD_LIMIT=$HOLD_LIMIT AREA_UTIL_LIMIT=$UTIL_LIMIT AREA_LOGS=$CORE_LOGS \
  AREA_OUT=$OUT/area.txt \
    measure area '^(hold_buffers|utilisation) ' \
    openroad -threads 1 -no_init -no_splash -exit "$TARGETS/area_targets.tcl"
fi

# ------------------------------------------------------------------
# IR drop, chip and core combined
# ------------------------------------------------------------------
if wants ir; then
  window=()
  [ -n "$SHIFT_WINDOW" ] && window=(--shift-window "$SHIFT_WINDOW")
  measure ir '^ir ' \
    python3 "$TARGETS/ir_targets.py" --run --root "$ROOT" --out "$OUT/ir" \
      --core-odb "$CORE_ODB" --chip-odb "$CHIP_ODB" --limit "$IR_LIMIT" --cores $THREADS "${window[@]}"
fi

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
if [ $FAILED -ne 0 ]; then
  echo "targets: $FAILED measurements FAIL" | tee -a "$SUMMARY"
  exit 1
fi
echo "targets: PASS" | tee -a "$SUMMARY"
exit 0
