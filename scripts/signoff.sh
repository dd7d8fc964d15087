#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Sign-off run and own checks on the final layout
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

final=build/flow/final
mkdir -p build/signoff/own
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff/own/$name.log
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
step views          make views

# The sign-off command itself, both modes, every check. SIGNOFF_ARGS can
# add --record once the figures have moved.
step signoff        signoff run signoff/kiviuq_lzwd.toml -j 8 ${SIGNOFF_ARGS:-}

# Own checks of the targets that the command does not measure
step scan           make check-scan SCAN_STAGE=final
step four-state     make check-four-state FOUR_STATE_NETLIST=$final/kiviuq_lzwd.v
step slvt           make check-slvt SLVT_NETLIST=$final/kiviuq_lzwd.v SLVT_DEF=$final/kiviuq_lzwd.def
step floorplan      python3 scripts/check_floorplan.py --def $final/kiviuq_lzwd.def --config flow/config.mk \
                      --streams 7 --outline build/flow/outline.txt --lef-dir "$FLOW_HOME/platforms/asap7/lef"
step rc-correlation make check-rc RC_DB=build/flow/route/kiviuq_lzwd.odb
step stage-margins  make check-margins MARGIN_SIGNOFF=build/signoff/kiviuq_lzwd/report.json
step views-check    make check-views
step idle-power     make check-idle-power POWER_NETLIST=$final/kiviuq_lzwd.v POWER_DEF=$final/kiviuq_lzwd.def \
                      POWER_SPEF=build/signoff/kiviuq_lzwd/parasitics/TT.spef

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
