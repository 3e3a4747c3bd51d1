#!/bin/sh
# Murphi model run

set -u
if [ $# -lt 3 ]; then
    echo "usage: run_model.sh NAME MODEL pass|PROPERTY [CONSTANT=VALUE ...]" >&2
    exit 2
fi

name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:?MODEL_BUILD is not set}
cpus=${MODEL_CPUS:-12,13}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build"

fail() {
    echo "model $name: FAIL ($1)"
    exit 1
}

# Set the constants of this run
source_file=$build/$name.m
cp "$model" "$source_file" || fail "cannot copy $model"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: [a-z0-9]*;" "$source_file" || fail "no constant $constant in $model"
    sed -i "s/^  $constant: [a-z0-9]*;/  $constant: $value;/" "$source_file"
done
echo "model $name: running $(basename "$model")${*:+ with $*}"

# Generate and compile the checker
rumur --quiet --colour off --threads "$threads" --deadlock-detection stuck \
    --output "$build/$name.c" "$source_file" || fail "rumur"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || fail "cc"

# Run it under the time limit
log=$build/$name.log
start=$(date +%s)
timeout "$limit" taskset -c "$cpus" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "time-out after $limit s, see $log"

error=$(awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]*/, ""); print; exit }' "$log")
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log")
[ -n "$states" ] || fail "no state count in $log"

if [ "$expect" = pass ]; then
    [ $status -eq 0 ] || fail "${error:-exit status $status}, see $log"
    grep -q "No error found" "$log" || fail "no verdict in $log"
    echo "model $name: PASS, $states, $seconds s"
else
    [ $status -ne 0 ] || fail "expected \"$expect\" to fail, but no error was found"
    grep -q "$expect" "$log" || fail "failed for another reason (${error:-exit status $status}), see $log"
    echo "model $name: counterexample found as expected (\"$expect\"), $states, $seconds s"
fi
