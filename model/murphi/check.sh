#!/bin/sh
# Murphi model run

# usage: check.sh MODEL NAME WORK pass|fail [MESSAGE] [-- SED-EXPRESSION...]
set -u

model=$1
name=$2
work=$3
expect=$4
shift 4
message=""
if [ $# -gt 0 ] && [ "$1" != "--" ]; then
    message=$1
    shift
fi
if [ $# -gt 0 ]; then
    shift
fi

threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
log=$work/$name.log

fail() {
    echo "model: $name: FAIL ($1)"
    exit 1
}

# check the tools
command -v rumur > /dev/null || fail "rumur not installed (apt-get install rumur)"
command -v cc > /dev/null || fail "no C compiler"
[ -f "$model" ] || fail "no model $model"
mkdir -p "$work"

# write the variant, a copy when no rule is switched
cp "$model" "$work/$name.m"
for expression in "$@"; do
    sed -i -e "$expression" "$work/$name.m"
done
if [ $# -gt 0 ] && cmp -s "$model" "$work/$name.m"; then
    fail "switch not found in $model"
fi

# generate and compile the verifier
echo "model: $name: generating verifier"
rumur --threads "$threads" --colour off --output "$work/$name.c" "$work/$name.m" > "$work/$name.rumur.log" 2>&1 \
    || fail "rumur rejected the model, see $work/$name.rumur.log"
echo "model: $name: compiling"
cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1 \
    || fail "compile error, see $work/$name.cc.log"

# run it, showing its progress lines
echo "model: $name: checking, limit $limit s"
start=$(date +%s)
timeout "$limit" "$work/$name" > "$log" 2>&1 &
pid=$!
tail -n +1 -f "$log" --pid=$pid 2>/dev/null | grep --line-buffered -E 'states explored|constraints remaining' \
    | sed -u "s/^[[:space:]]*/model: $name:   /"
wait $pid
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log")
first_error=$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness .* failed|not hit|read of undefined|deadlock$' "$log" \
    | sed 's/^[[:space:]]*//')

# report
if [ $status -eq 124 ]; then
    fail "time-out after $limit s"
fi
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "model: $name: PASS ($states, $seconds s)"
        exit 0
    fi
    fail "${first_error:-verifier exit $status}, see $log"
fi
if [ $status -ne 0 ] && [ -n "$message" ] && grep -q -F "$message" "$log"; then
    echo "model: $name: PASS, broken rule caught: $first_error ($states, $seconds s)"
    exit 0
fi
fail "broken rule not caught (${first_error:-verifier exit $status}), see $log"
