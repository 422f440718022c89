#!/bin/bash
# runs each CI step, keeps going after a failure, and ends with the pass/fail count
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/   | /'
    fi
}

while read -r name command; do
    [ -z "$name" ] && continue
    case $name in \#*) continue ;; esac
    step "$name" bash -c "$command"
done < scripts/ci_steps.txt

if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
