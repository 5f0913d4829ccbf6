#!/usr/bin/env bash
# ============================================================================
# ci.sh : run the integration steps in parallel phases and count results
# ============================================================================

set -uo pipefail

# Arguments are NAME=TARGET steps. A lone '--' ends a phase: the steps of a
# phase run side by side, and a phase starts when the one before has ended.
# A step whose name begins with '+' runs beside all phases from the start,
# and its result is taken once the last phase has ended.
# A step may end with '@' followed by a step of an earlier phase that must
# have passed, e.g. equiv=equiv@place. Such a step gets CI_MAKE_FLAGS, which
# can keep make from rebuilding what the earlier step made.
log_dir=${CI_LOG_DIR:-build/ci/logs}
mkdir -p "$log_dir"

passed=0
failed=0
listed=0
names=()
declare -A result

# A step whose name stands as a key in signoff/pending is a listed miss:
# it still runs and prints its result, but its failure does not fail CI.
pending_reason() {
  awk -v key="$1" '$1 == key { $1 = ""; print substr($0, 2); exit }' signoff/pending 2>/dev/null
}

start_step() {
  local name=$1 target=$2 flags=$3
  (
    start=$(date +%s)
    echo "== $name: make $target"
    # shellcheck disable=SC2086
    make --no-print-directory $flags "$target"
    status=$?
    echo "== $name ended with $status after $(( $(date +%s) - start )) s"
    echo $status > "$log_dir/$name.status"
  ) > "$log_dir/$name.log" 2>&1 &
  step_pid=$!
}

collect() {
  local name reason
  for name in "$@"; do
    cat "$log_dir/$name.log"
    if [ "$(cat "$log_dir/$name.status" 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
      result[$name]=passed
      echo "== $name passed"
    else
      result[$name]=failed
      reason=$(pending_reason "$name")
      if [ -n "$reason" ]; then
        listed=$((listed + 1))
        echo "== $name failed, a listed miss: $reason"
      else
        failed=$((failed + 1))
        names+=("$name")
        echo "== $name FAILED"
      fi
    fi
  done
}

run_phase() {
  local pids=() steps=() entry name target needs
  for entry in "$@"; do
    name=${entry%%=*}
    target=${entry#*=}
    needs=""
    if [[ "$target" == *@* ]]; then
      needs=${target#*@}
      target=${target%@*}
    fi
    if [ -n "$needs" ] && [ "${result[$needs]:-}" != passed ]; then
      echo "== $name not run: $needs did not pass" > "$log_dir/$name.log"
      echo 1 > "$log_dir/$name.status"
      steps+=("$name")
      continue
    fi
    local flags=""
    if [ -n "$needs" ]; then
      flags=${CI_MAKE_FLAGS:-}
    fi
    start_step "$name" "$target" "$flags"
    pids+=("$step_pid")
    steps+=("$name")
  done
  wait "${pids[@]}" 2>/dev/null
  collect "${steps[@]}"
}

# ---------------------------------------------------------------- background steps
background=()
background_pids=()
for entry in "$@"; do
  if [[ "$entry" == +* ]]; then
    entry=${entry#+}
    start_step "${entry%%=*}" "${entry#*=}" ""
    background+=("${entry%%=*}")
    background_pids+=("$step_pid")
  fi
done

# ---------------------------------------------------------------- phases
phase=()
for entry in "$@"; do
  if [[ "$entry" == +* ]]; then
    continue
  elif [ "$entry" = -- ]; then
    run_phase "${phase[@]}"
    phase=()
  else
    phase+=("$entry")
  fi
done
if [ "${#phase[@]}" -gt 0 ]; then
  run_phase "${phase[@]}"
fi
if [ "${#background[@]}" -gt 0 ]; then
  wait "${background_pids[@]}" 2>/dev/null
  collect "${background[@]}"
fi

# ---------------------------------------------------------------- summary
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${names[*]}"
fi
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
