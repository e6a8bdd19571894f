#!/bin/sh
# Model-check the message and pipeline models. "run.sh selftest" plants one fault in each and
# expects the checker to find it.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/protocol}
threads=${THREADS:-4}
mkdir -p "$build"

command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)" >&2; exit 1; }

# check NAME SOURCE: compile, run, pass only on a clean run
check() {
    name=$1
    source=$2
    rumur --deadlock-detection off --threads "$threads" --output "$build/$name.c" "$source"
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
    start=$(date +%s)
    status=0
    timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "PASS $name: $states ($seconds s)"
        return 0
    fi
    echo "FAIL $name (exit $status, $seconds s), see $build/$name.log"
    grep -A2 'error trace for' "$build/$name.log" || true
    return 1
}

# plant NAME SOURCE CONSTANT VALUE MESSAGE: the variant must fail with MESSAGE
plant() {
    name=$1
    sed "s/^\(  $3:\) [0-9]*;/\1 $4;/" "$2" > "$build/$name.m"
    if grep -q "^  $3: $4;" "$build/$name.m" && ! check "$name" "$build/$name.m" >/dev/null \
        && grep -q "$5" "$build/$name.log"; then
        echo "PASS $name: caught ($5)"
        return 0
    fi
    echo "FAIL $name: planted fault not caught"
    return 1
}

failed=0
if [ "${1:-}" = selftest ]; then
    plant messages_kill_short "$here/uoc_messages.m" KILL_SHORT 1 "response it does not expect" || failed=1
    plant pipeline_kill_short "$here/uoc_pipeline.m" KILL_SHORT 1 "differs from the kill windows" || failed=1
    plant pipeline_no_lru_bypass "$here/uoc_pipeline.m" LRU_BYPASS 0 "victim differs" || failed=1
else
    check messages "$here/uoc_messages.m" || failed=1
    check pipeline "$here/uoc_pipeline.m" || failed=1
fi
exit $failed
