#!/usr/bin/env bash
set -u

clock() { date -u -d "@$1" +%H:%M:%S; }
span() { printf '%d min %02d s' $(($1 / 60)) $(($1 % 60)); }

mode=$1
dir=$2
shift 2
mkdir -p "$dir/logs"

# ONE STEP
if [ "$mode" = run ]; then
    step=$1
    threads=$2
    shift 2
    log=$dir/logs/$step.log
    start=$(date +%s)
    echo "$(clock "$start") $step started (threads $threads), log $log"
    "$@" > "$log" 2>&1
    status=$?
    end=$(date +%s)
    result=pass
    [ $status -eq 0 ] || result="FAIL (exit $status)"
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$step" "$threads" "$start" "$end" $((end - start)) "$result" >> "$dir/steps.tsv"
    echo "$(clock "$end") $step $result after $(span $((end - start)))"
    if [ $status -ne 0 ]; then
        echo "---- last 40 lines of $log"
        tail -n 40 "$log" | sed "s/^/$step| /"
        echo "----"
    fi
    exit $status
fi

# STEP TABLE
# A step without a row did not start, because a step before it failed, and it counts as failed.
if [ "$mode" = table ]; then
    touch "$dir/steps.tsv"
    row() { printf '%-20s %7s %8s %8s %12s  %s\n' "$@"; }
    passed=0
    failed=0
    for step in "$@"; do
        if awk -F'\t' -v step="$step" '$1 == step && $6 == "pass" { found = 1 } END { exit !found }' "$dir/steps.tsv"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
    {
        row step threads start end elapsed result
        sort -t $'\t' -k3,3n -k4,4n "$dir/steps.tsv" | while IFS=$'\t' read -r step threads start end elapsed result; do
            row "$step" "$threads" "$(clock "$start")" "$(clock "$end")" "$(span "$elapsed")" "$result"
        done
        for step in "$@"; do
            cut -f1 "$dir/steps.tsv" | grep -qxF -- "$step" || row "$step" - - - - "not started"
        done
        if [ -s "$dir/steps.tsv" ]; then
            first=$(cut -f3 "$dir/steps.tsv" | sort -n | head -1)
            last=$(cut -f4 "$dir/steps.tsv" | sort -n | tail -1)
            row "all steps" "" "$(clock "$first")" "$(clock "$last")" "$(span $((last - first)))" ""
        fi
        echo "steps: $passed passed, $failed failed"
    } | tee "$dir/steps.txt"
    [ $failed -eq 0 ]
    exit
fi

echo "usage: ci_step.sh run DIR STEP THREADS COMMAND... | ci_step.sh table DIR STEP..." >&2
exit 2
