#!/bin/sh
# Murphi model check

if [ $# -lt 2 ]; then
    echo "usage: $0 NAME MODEL.m [CONSTANT=VALUE ...]"
    exit 2
fi
name=$1
model=$2
shift 2
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
expect=${MODEL_EXPECT:-}

fail() {
    echo "model $name: FAIL, $1"
    exit 1
}

# check the tools
for tool in rumur gcc timeout; do
    command -v $tool >/dev/null 2>&1 || fail "$tool not found"
done
[ -f "$model" ] || fail "no model file $model"
mkdir -p "$build" || fail "cannot make $build"

# set the run's constants in a copy of the model
source=$build/$name.m
cp "$model" "$source" || fail "cannot copy $model"
for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $key: .*;" "$source" || fail "no constant $key in $model"
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
done

echo "model $name: generating the checker from $model $*"
rumur --threads "$threads" --deadlock-detection stuttering \
    --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1 \
    || fail "rumur rejected the model (see $build/$name.rumur.log)"

echo "model $name: compiling"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    >"$build/$name.gcc.log" 2>&1 \
    || fail "the checker did not compile (see $build/$name.gcc.log)"

echo "model $name: checking with $threads threads, limit $limit s"
start=$(date +%s)
timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# read the verdict
[ $status -eq 124 ] && fail "no verdict within $limit s"
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1/p' "$build/$name.log" | tail -n 1)
[ -n "$states" ] || fail "no state count in $build/$name.log (exit $status)"
what=$(grep -m 1 -A 2 "error trace for" "$build/$name.log" | sed -n '3s/^[[:space:]]*//p')

# A run with MODEL_EXPECT set passes only on a counterexample whose failed
# check matches that pattern, so a fault that the model must find stays found.
if [ -n "$expect" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        fail "no counterexample after $states states, expected $expect"
    fi
    [ -n "$what" ] || fail "no error trace in $build/$name.log (exit $status)"
    echo "$what" | grep -Eq -- "$expect" \
        || fail "$what after $states states, expected $expect (trace in $build/$name.log)"
    echo "model $name: PASS, expected counterexample, $what after $states states, $seconds s"
    exit 0
fi

if [ $status -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    fail "${what:-error} after $states states (trace in $build/$name.log)"
fi
echo "model $name: PASS, $states states, $seconds s"
