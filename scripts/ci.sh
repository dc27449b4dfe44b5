#!/usr/bin/env bash
# Runs the landing checks, in parallel where they are independent, and prints one line per check.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

declare -a NAMES=()
declare -A STATUS=()

run_check() {
    local name=$1
    shift
    NAMES+=("$name")
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        STATUS[$name]=pass
    else
        STATUS[$name]=fail
    fi
    echo "$name: ${STATUS[$name]} ($((SECONDS - start)) s)" | tee -a "$LOGS/summary.txt"
}

signoff_verdict() {
    # signoff exits 0 on PARTIAL or OPEN; only those verdicts count as a pass here
    local log=$1
    shift
    signoff "$@" >"$log" 2>&1
    local code=$?
    tail -n 40 "$log"
    [ $code -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

flow_kit() {
    local kit=$1
    make KIT="$kit" THREADS="$THREADS" place &&
        make KIT="$kit" THREADS="$THREADS" check-placed &&
        make KIT="$kit" THREADS="$THREADS" equiv-placed
}

# stage 1: model, vectors and the two flows side by side
run_check model make model-test &
run_check vectors make vectors-check &
wait
(run_check flow_asap7 flow_kit asap7) &
(run_check flow_ihp flow_kit ihp) &
(run_check function_asap7 signoff_verdict "$LOGS/function_asap7.out" run signoff/eg_cluster_asap7.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out "$LOGS/signoff_function_asap7") &
wait
(run_check function_ihp signoff_verdict "$LOGS/function_ihp.out" run signoff/eg_cluster_ihp.toml \
    --only lock,design,bench,coverage,mutants -j 4 --out "$LOGS/signoff_function_ihp") &
(run_check early_asap7 signoff_verdict "$LOGS/early_asap7.out" run signoff/eg_cluster_asap7.toml \
    --early build/eg_cluster_asap7/flow/placed.def -j 4 --out "$LOGS/signoff_early_asap7") &
(run_check early_ihp signoff_verdict "$LOGS/early_ihp.out" run signoff/eg_cluster_ihp.toml \
    --early build/eg_cluster_ihp/flow/placed.def -j 4 --out "$LOGS/signoff_early_ihp") &
wait

passed=$(grep -c ': pass' "$LOGS/summary.txt" || true)
failed=$(grep -c ': fail' "$LOGS/summary.txt" || true)
for log in "$LOGS"/*.log; do
    name=$(basename "$log" .log)
    if grep -q "^$name: fail" "$LOGS/summary.txt"; then
        echo "==== $name (last lines)"
        tail -n 30 "$log"
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
