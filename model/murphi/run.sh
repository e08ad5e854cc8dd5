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
# EXPECT is "pass", or a piece of the message that the run must stop with.
check() {
    name=$1
    model=$2
    expect=$3
    shift 3

    script=""
    for setting in "$@"; do
        script="$script -e s/^\(  ${setting%%=*}:\).*;/\1 ${setting#*=};/"
    done
    # shellcheck disable=SC2086
    sed $script "$here/$model.m" > "$build/$name.m"

    deadlock=off
    if [ "$model" = protocol ]; then deadlock=stuck; fi

    if ! rumur --quiet --deadlock-detection $deadlock --output "$build/$name.c" "$build/$name.m" \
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
        if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
            verdict=PASS
            detail="$states states"
        else
            verdict=FAIL
            detail="$stop"
        fi
    elif [ $status -ne 0 ] && grep -q -F "$expect" "$build/$name.log"; then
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
check protocol_no_completion_wait protocol 'invariant "inclusion" failed' COMPLETION_WAIT=false
check protocol_flush_in_port_not_owed protocol 'invariant "inclusion" failed' FLUSH_TAKEN_OWES=false
check protocol_flush_not_repeated protocol 'invariant "inclusion" failed' REPEAT_FLUSH=false
check protocol_merge_alias_only protocol 'invariant "inclusion" failed' MERGE_ON_ANY_HIT=false
check protocol_walks_unmarked protocol 'revoked' MARK_WALKS=false
check protocol_quarantine_ignored protocol 'revoked' QUARANTINE_CHECKS=false
check protocol_no_drain_by_pa protocol 'revoked' DRAIN_ON_HOST_PA=false

# pipeline
check pipeline pipeline pass
check pipeline_queue pipeline pass FRAMES=1 ENGINES=1 OPS=9
check pipeline_no_forward_one pipeline 'stale' FORWARD_ONE_AHEAD=false
check pipeline_no_forward_two pipeline 'stale' FORWARD_TWO_AHEAD=false
check pipeline_no_rank_forward pipeline 'stale LRU ranks' FORWARD_RANKS=false
check pipeline_no_write_bypass pipeline 'stale tracker entry' WRITE_BYPASS=false
check pipeline_no_partial_replay pipeline 'differs from the reference' REPLAY_PARTIAL_MISS=false
check pipeline_write_room_full_only pipeline 'write queue overflow' WRITE_ROOM_FOR_FLIGHT=false WRITE_DEPTH=2
check pipeline_queue_depth_three pipeline 'request queue overflow' FRAMES=1 ENGINES=1 OPS=9 REQUEST_DEPTH=3

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
