#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks of the block
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Each step runs to its end; a failing step does not hide the others.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "---- $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "     PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "     FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/     | /'
  fi
}

# ----------------------------------------------------------------------------
# Model, bench and sign-off's source checks
# ----------------------------------------------------------------------------

step model        python3 -m pytest -q -p no:cacheprovider model
step function     signoff run signoff/kiviuq_lzwd.toml --only lock,design,bench,coverage,mutants \
                    --out build/signoff/ci_function -j 8
step walk-limit   make check-walk-limit

# ----------------------------------------------------------------------------
# Synthesis, layout through placement, equivalence
# ----------------------------------------------------------------------------

step synth        make synth
step place        make place
step place-checks make check-place
step floorplan    make check-floorplan
step equiv        make equiv-place
step early        signoff run signoff/kiviuq_lzwd.toml --early build/flow/place/kiviuq_lzwd.def \
                    --out build/signoff/ci_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
