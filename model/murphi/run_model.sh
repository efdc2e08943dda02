#!/bin/sh
# ============================================================================
# run_model.sh : build and check one Murphi model configuration
# ============================================================================
# usage: run_model.sh MODEL RUN EXPECT [NAME=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.
set -u

model=$1
run=$2
expect=$3
shift 3

build=${MURPHI_BUILD:-build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIME_LIMIT:-300}
dir=$build/$run
summary=$build/summary.txt

fail() {
    echo "$run: FAIL: $1"
    printf '%-34s %-6s %-6s %12s %8s\n' "$run" "$expect_kind" FAIL "${states:--}" "${seconds:--}" >> "$summary"
    exit 1
}

expect_kind=pass
[ "$expect" = pass ] || expect_kind=error

# An error run stops at the first error that any thread finds, so it runs
# on one thread to report the same error every time.
[ "$expect_kind" = error ] && threads=1
states=
seconds=
mkdir -p "$build"

command -v rumur > /dev/null || fail "rumur not installed"
command -v cc > /dev/null || fail "no C compiler"
[ -f "$model" ] || fail "no model $model"

rm -rf "$dir"
mkdir -p "$dir"
cp "$model" "$dir/model.m"

# constant overrides
for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    grep -Eq "^  $name +: [^;]+;" "$dir/model.m" || fail "no constant $name in $model"
    sed -i -E "s/^(  $name +: )[^;]+;/\1$value;/" "$dir/model.m"
    grep -Eq "^  $name +: $value;" "$dir/model.m" || fail "could not set $name"
done

# generate and compile
rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
      --output "$dir/verifier.c" "$dir/model.m" > "$dir/rumur.log" 2>&1 \
    || fail "rumur rejected the model (see $dir/rumur.log)"
cc -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread > "$dir/cc.log" 2>&1 \
    || fail "verifier did not compile (see $dir/cc.log)"

# check
start=$(date +%s)
timeout "$limit" "$dir/verifier" > "$dir/verifier.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$dir/verifier.log")

[ $status -eq 124 ] && fail "time limit of $limit s reached"
[ -n "$states" ] || fail "no state count in $dir/verifier.log"

if [ "$expect" = pass ]; then
    [ $status -eq 0 ] || fail "exit status $status (see $dir/verifier.log)"
    grep -q 'No error found' "$dir/verifier.log" || fail "no verdict in $dir/verifier.log"
    result=pass
else
    [ $status -eq 1 ] || fail "exit status $status, expected a reported error"
    grep -A2 'error trace for the error' "$dir/verifier.log" | grep -qF "$expect" \
        || fail "reported error is not \"$expect\" (see $dir/verifier.log)"
    result=caught
fi

echo "$run: $result, $states states, $seconds s"
printf '%-34s %-6s %-6s %12s %8s\n' "$run" "$expect_kind" "$result" "$states" "$seconds" >> "$summary"
