#!/usr/bin/env bash
# ============================================================================
# ci.sh : run every integration step and count the results
# ============================================================================

set -uo pipefail

passed=0
failed=0
listed=0
names=()

# A step whose name stands as a key in signoff/pending is a listed miss:
# it still runs and prints its result, but its failure does not fail CI.
pending_reason() {
  awk -v key="$1" '$1 == key { $1 = ""; print substr($0, 2); exit }' signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    local reason
    reason=$(pending_reason "$name")
    if [ -n "$reason" ]; then
      listed=$((listed + 1))
      echo "== $name failed in $((SECONDS - start)) s, a listed miss: $reason"
    else
      failed=$((failed + 1))
      names+=("$name")
      echo "== $name FAILED in $((SECONDS - start)) s"
    fi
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
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
