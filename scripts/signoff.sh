#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Sign-off run and own checks on the final layout
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

# The grade comes from the Makefile, which gives its build folder, sign-off
# configuration and output folder.
for name in BUILD GRADE SIGNOFF_CONFIG SIGNOFF_OUT; do
  [ -n "${!name:-}" ] || { echo "signoff.sh: $name is not set; run it by make signoff"; exit 1; }
done

final=$BUILD/flow/final
mkdir -p "$BUILD/signoff/own"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$BUILD/signoff/own/$name.log
  echo "---- $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "     PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "     FAIL $name, last lines of $log:"
    tail -15 "$log" | sed 's/^/     | /'
  fi
}

# The views go first, because sign-off compares the committed ones with
# them.
step views          make views GRADE=$GRADE

# The sign-off command itself, both modes, every check. SIGNOFF_ARGS can
# add --record once the figures have moved.
step signoff        signoff run "$SIGNOFF_CONFIG" -j "${SIGNOFF_JOBS:-8}" --out "$SIGNOFF_OUT" ${SIGNOFF_ARGS:-}

# Own checks of the targets that the command does not measure
step scan           make check-scan GRADE=$GRADE SCAN_STAGE=final
step four-state     make check-four-state GRADE=$GRADE FOUR_STATE_NETLIST=$final/kiviuq_lzwd.v
step slvt           make check-slvt GRADE=$GRADE SLVT_NETLIST=$final/kiviuq_lzwd.v SLVT_DEF=$final/kiviuq_lzwd.def
step cell-lists     make check-cell-lists GRADE=$GRADE
step clock-cells    make check-clock-cells GRADE=$GRADE CLOCK_CELLS_DEF=$final/kiviuq_lzwd.def \
                      CLOCK_GUARD_DB=$final/kiviuq_lzwd.odb
step floorplan      python3 scripts/check_floorplan.py --def $final/kiviuq_lzwd.def --config flow/config.mk \
                      --streams 7 --outline $BUILD/flow/outline.txt --lef-dir "$FLOW_HOME/platforms/asap7/lef"
step rc-correlation make check-rc GRADE=$GRADE RC_DB=$BUILD/flow/route/kiviuq_lzwd.odb
step stage-margins  make check-margins GRADE=$GRADE MARGIN_SIGNOFF=$SIGNOFF_OUT/report.json
step views-check    make check-views GRADE=$GRADE
step idle-power     make check-idle-power GRADE=$GRADE POWER_NETLIST=$final/kiviuq_lzwd.v POWER_DEF=$final/kiviuq_lzwd.def \
                      POWER_SPEF=$SIGNOFF_OUT/parasitics/TT.spef

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
