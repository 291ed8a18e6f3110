#!/usr/bin/env bash
# Runs the CI steps in order, each with its log, and ends with the count of passed and failed steps.
# A step that fails does not stop the later ones unless they depend on it (their make targets rebuild
# what they need and fail again).
set -u
mkdir -p build/ci
passed=0
failed=0
failed_names=()

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s); last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
  grep -h "^SIGNOFF \|^PASS \|^FAIL \|^OPEN \|^N/A " "build/ci/$name.log" | sed 's/^/    /' || true
}

while [ $# -gt 0 ]; do
  name=${1%%=*}
  command=${1#*=}
  shift
  step "$name" bash -c "$command"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
