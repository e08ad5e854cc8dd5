#!/bin/sh
# Model checks of the tracker protocol and pipeline, with their mutations
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur >/dev/null 2>&1; then
    echo "model: rumur is not installed (Debian package rumur)" >&2
    exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
    echo "model: no C compiler" >&2
    exit 1
fi
mkdir -p "$build" || exit 1

passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or an extended regular expression for the message that the run must stop with.
check() {
    name=$1
    model=$2
    expect=$3
    shift 3

    cp "$here/$model.m" "$build/$name.m" || exit 1
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: " "$build/$name.m"; then
            echo "FAIL  $name: no constant $constant in $model.m"
            failed=$((failed + 1))
            return
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
    done

    # progress is checked by the liveness properties, since a finished run idles on purpose
    if ! rumur --quiet --deadlock-detection off --output "$build/$name.c" "$build/$name.m" \
        || ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread 2> "$build/$name.cc.log"; then
        echo "FAIL  $name: does not build"
        failed=$((failed + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
    stop=$(grep -m 1 -E 'failed|deadlock' "$build/$name.log" | sed 's/^[[:space:]]*//')

    if [ $status -eq 124 ]; then
        verdict=FAIL
        detail="no result within $limit s"
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && [ -n "$states" ] && [ "$states" -gt 0 ] \
            && grep -q 'No error found' "$build/$name.log"; then
            verdict=PASS
            detail="$states states"
        else
            verdict=FAIL
            detail="$stop"
        fi
    elif [ $status -ne 0 ] && grep -q -E "$expect" "$build/$name.log"; then
        verdict=PASS
        detail="caught: $expect"
    else
        verdict=FAIL
        detail="expected to stop with '$expect', got '${stop:-no error}'"
    fi

    echo "$verdict  $name  ${seconds} s  $detail"
    if [ $verdict = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# protocol
check protocol protocol pass
check protocol_alias protocol pass SHARED_FRAME=true
check protocol_progress protocol pass PROGRESS=true LOOKUPS=1
check protocol_no_completion_wait protocol 'invariant "inclusion" failed' COMPLETION_WAIT=false
check protocol_flush_in_port_not_owed protocol 'invariant "inclusion" failed' FLUSH_TAKEN_OWES=false
check protocol_flush_not_repeated protocol 'invariant "inclusion" failed|unexpected flush acknowledgment' REPEAT_FLUSH=false
check protocol_walks_unmarked protocol 'tracker grants no more than the page tables' MARK_WALKS=false
check protocol_quarantine_ignored protocol 'translation the host has revoked' QUARANTINE_CHECKS=false SHARED_FRAME=true
check protocol_no_drain_by_pa protocol 'tracker grants no more than the page tables' DRAIN_ON_HOST_PA=false

# pipeline
check pipeline pipeline pass
check pipeline_queue pipeline pass FRAMES=1 ENGINES=1 OPS=9 WRITE_DEPTH=9
check pipeline_no_forward_one pipeline 'stale tracker entry' FORWARD_ONE_AHEAD=false
check pipeline_no_forward_two pipeline 'stale tracker entry' FORWARD_TWO_AHEAD=false
check pipeline_no_rank_forward pipeline 'stale LRU ranks' FORWARD_RANKS=false
check pipeline_no_write_bypass pipeline 'stale tracker entry' WRITE_BYPASS=false
check pipeline_no_partial_replay pipeline 'differs from the reference' REPLAY_PARTIAL_MISS=false
check pipeline_write_room_full_only pipeline 'write queue overflow' WRITE_ROOM_FOR_FLIGHT=false WRITE_DEPTH=2 OPS=6
check pipeline_queue_depth_four pipeline 'request queue overflow' FRAMES=1 ENGINES=1 OPS=9 WRITE_DEPTH=9 REQUEST_DEPTH=4

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
