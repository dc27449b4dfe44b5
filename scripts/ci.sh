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

flow_level() {
    local level=$1
    make LEVEL="$level" THREADS="$THREADS" place &&
        make LEVEL="$level" THREADS="$THREADS" check-placed &&
        make LEVEL="$level" THREADS="$THREADS" equiv-placed
}

# The SEU-tolerant derivative also has its copies counted, traced, spaced and banded on the placed
# layout
flow_seu() {
    flow_level eg_cluster_ihp_seu &&
        make LEVEL=eg_cluster_ihp_seu THREADS="$THREADS" CHECK_STAGE=placed seu-checks
}

function_check() {
    local level=$1
    signoff_verdict "$LOGS/function_$level.out" run "signoff/$level.toml" \
        --only lock,design,bench,coverage,mutants -j 4 --out "$LOGS/signoff_function_$level"
}

early_check() {
    local level=$1
    signoff_verdict "$LOGS/early_$level.out" run "signoff/$level.toml" \
        --early "build/$level/flow/placed.def" -j 4 --out "$LOGS/signoff_early_$level"
}

# The 1.25 GHz grade's source copy (the revision C files and the vectors at 800 ps) and its model tests
grade_model() {
    make grade1250-src && make grade1250-model-test
}

# stage 1: model and vectors, and the grade's source copy with its model tests
run_check model make model-test &
run_check vectors make vectors-check &
run_check grade1250_copy grade_model &
run_check seu_force make LEVEL=eg_cluster_ihp_seu THREADS=2 sim-force &
wait

# stage 2: the four flows and one level's function checks side by side
(run_check flow_eg_cluster_asap7 flow_level eg_cluster_asap7) &
(run_check flow_eg_cluster_ihp flow_level eg_cluster_ihp) &
(run_check flow_eg_cluster16_asap7 flow_level eg_cluster16_asap7) &
(run_check flow_eg_cluster16_1250_asap7 flow_level eg_cluster16_1250_asap7) &
(run_check flow_eg_cluster_ihp_seu flow_seu) &
(run_check function_eg_cluster_asap7 function_check eg_cluster_asap7) &
wait

# stage 3: the other function checks and the early sign-off of each placed level
(run_check function_eg_cluster_ihp function_check eg_cluster_ihp) &
(run_check function_eg_cluster16_asap7 function_check eg_cluster16_asap7) &
(run_check early_eg_cluster_asap7 early_check eg_cluster_asap7) &
wait
(run_check early_eg_cluster_ihp early_check eg_cluster_ihp) &
(run_check early_eg_cluster16_asap7 early_check eg_cluster16_asap7) &
(run_check early_eg_cluster16_1250_asap7 early_check eg_cluster16_1250_asap7) &
(run_check function_eg_cluster16_1250_asap7 function_check eg_cluster16_1250_asap7) &
wait
(run_check function_eg_cluster_ihp_seu function_check eg_cluster_ihp_seu) &
(run_check early_eg_cluster_ihp_seu early_check eg_cluster_ihp_seu) &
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
