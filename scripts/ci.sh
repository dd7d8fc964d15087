#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks of both speed grades
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

# Each step runs to its end; a failing step does not hide the others. Its
# verdict goes to a file, since the two lanes below run side by side.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" > "build/ci/$name.result"
  fi
}

# ----------------------------------------------------------------------------
# Model, bench and sign-off's source checks of both grades
# ----------------------------------------------------------------------------

# The model, bench and sign-off's source checks run on the release 1.4
# sources, which make eco-source writes from the frozen ones and the
# patches in eco/, and the layout lane waits for them. The walk-limit bench
# builds the 850 MHz grade's cell lists before the layout lane reaches that
# grade.
function_lane() {
  step eco-source        make eco-source
  step walk-limit        make check-walk-limit
  step cell-lists        make check-cell-lists
  step model             python3 -m pytest -q -p no:cacheprovider build/eco/src/model
  step streams           make streams-short
  step streams-probe     make streams-probe
  step longstring-probe  make longstring-probe
  step function          signoff run signoff/kiviuq_lzwd_eco.toml --only lock,design,bench,coverage,mutants \
                           --out build/ci/signoff/function -j 8
  step function-1ghz     signoff run signoff/kiviuq_lzwd_1ghz_eco.toml --only lock,design,bench \
                           --out build/ci/signoff/function_1ghz -j 8
}

# ----------------------------------------------------------------------------
# Synthesis, layout through placement, equivalence, early sign-off
# ----------------------------------------------------------------------------

# For each grade, the patched RTL is synthesized and proved equal to its
# netlist, and the release 1.3 layout that the ECO starts from is built
# through placement and checked. The ECO itself needs the routed layout,
# which CI does not build. The 1 GHz grade goes first.
layout_lane() {
  local grade config
  until [ -f build/eco/src/.patched ] || [ -f build/ci/eco-source.result ]; do
    sleep 5
  done
  for grade in 1ghz 850mhz; do
    config=signoff/kiviuq_lzwd$([ "$grade" = 1ghz ] && echo _1ghz).toml
    step eco-synth-$grade    make synth GRADE=$grade ECO=1
    step eco-equiv-$grade    make equiv GRADE=$grade ECO=1
    step synth-$grade        make synth GRADE=$grade
    step place-$grade        make place GRADE=$grade
    step place-checks-$grade make check-place GRADE=$grade
    step floorplan-$grade    make check-floorplan GRADE=$grade
    step clock-cells-$grade  make check-clock-cells GRADE=$grade CLOCK_CELLS_DEF=build/$grade/flow/place/kiviuq_lzwd.def \
                               CLOCK_GUARD_DB=build/$grade/flow/place/kiviuq_lzwd.odb
    step equiv-$grade        make equiv-place GRADE=$grade
    step early-$grade        signoff run $config --early build/$grade/flow/place/kiviuq_lzwd.def \
                               --out build/ci/signoff/early_$grade
  done
}

function_lane &
layout_lane &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
for result in build/ci/*.result; do
  read -r verdict name rest < "$result"
  echo "$verdict $name $rest"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "     last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/     | /'
  fi
done
# Nine steps of the function lane and nine of the layout lane for each of
# the two grades. A step that did not leave its result counts as a failure.
expected=27
echo "$passed passed, $failed failed, $expected expected"
[ "$passed" -eq "$expected" ] && [ "$failed" -eq 0 ]
