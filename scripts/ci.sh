#!/usr/bin/env bash
# ============================================================================
# ci.sh : run every integration step and count the results
# ============================================================================

set -uo pipefail

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

# ---------------------------------------------------------------- steps
for entry in "$@"; do
  step "${entry%%=*}" make --no-print-directory "${entry#*=}"
done

# ---------------------------------------------------------------- summary
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
