#!/bin/bash
# runs each CI step, keeps going after a failure, and ends with the pass/fail count
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# The steps of one lane run one after another and the lanes side by side: the flow to placement and the
# checks that read it in one lane, the sign-off's function checks and the model in the other.
run_lane() {
    local lane=$1
    local name group command start
    while read -r name group command; do
        [ -z "$name" ] && continue
        case $name in \#*) continue ;; esac
        [ "$group" = "$lane" ] || continue
        start=$SECONDS
        if bash -c "$command" >"build/ci/$name.log" 2>&1; then
            echo "pass $name $((SECONDS - start))"
        else
            echo "FAIL $name $((SECONDS - start))"
        fi
    done < scripts/ci_steps.txt
}

lanes=$(awk '!/^#/ && NF >= 3 {print $2}' scripts/ci_steps.txt | sort -u)
for lane in $lanes; do
    run_lane "$lane" > "build/ci/lane_$lane.out" &
done
wait

passed=0
failed=0
failures=()
for lane in $lanes; do
    while read -r status name seconds; do
        if [ "$status" = pass ]; then
            passed=$((passed + 1))
            echo "== $name (lane $lane): pass ($seconds s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "== $name (lane $lane): FAIL ($seconds s), last lines of build/ci/$name.log:"
            tail -n 30 "build/ci/$name.log" | sed 's/^/   | /'
        fi
    done < "build/ci/lane_$lane.out"
done

expected=$(awk '!/^#/ && NF >= 3' scripts/ci_steps.txt | wc -l)
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "only $((passed + failed)) of $expected steps reported"
    failed=$((failed + 1))
fi
if [ $failed -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
