#!/bin/sh
# Generate, compile and run one Murphi model, and check that it ends as expected.
#
#   run_model.sh NAME SOURCE EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or the message that the run must stop on. Each CONSTANT
# must appear exactly once in SOURCE. A missing tool, a failed build, a
# time-out or any other outcome fails.

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 NAME SOURCE EXPECT [CONSTANT=VALUE ...]" >&2
  exit 2
fi

name=$1
source=$2
expect=$3
shift 3

build=${MURPHI_BUILD:-build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIME_LIMIT:-300}
cc=${MURPHI_CC:-cc}
rumur=${RUMUR:-rumur}

fail() {
  echo "$name: FAIL: $*" >&2
  echo "$name FAIL $*" >> "$build/summary.txt"
  exit 1
}

mkdir -p "$build" || exit 1
command -v "$rumur" > /dev/null 2>&1 || fail "$rumur not found (apt-get install rumur)"
command -v "$cc" > /dev/null 2>&1 || fail "$cc not found"
[ -f "$source" ] || fail "no model $source"

# constants of this run
model=$build/$name.m
cp "$source" "$model" || fail "cannot copy $source"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  hits=$(grep -c "^  $key: .*;" "$model")
  [ "$hits" = 1 ] || fail "constant $key found $hits times in $source"
  sed -i "s/^  $key: .*;/  $key: $value;/" "$model"
done

# Runs that must fail use one thread, so that the trace is a shortest one
# and the same on every run.
if [ "$expect" != pass ]; then
  threads=1
fi

"$rumur" --threads "$threads" --output "$build/$name.c" "$model" \
  > "$build/$name.rumur.log" 2>&1 || fail "rumur rejected the model, see $build/$name.rumur.log"
"$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  > "$build/$name.cc.log" 2>&1 || fail "compile failed, see $build/$name.cc.log"

verifier=$build/$name
case $verifier in
  /*) ;;
  *) verifier=./$verifier ;;
esac

start=$(date +%s)
timeout "$limit" "$verifier" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

[ $status -ne 124 ] || fail "no result within $limit s"

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//' | sed "s/\.$//")
[ -n "$explored" ] || fail "no state count in $build/$name.log (exit $status)"

# trace of the failing run: rules fired and the message
awk '/error trace for the error|liveness property .* violated/ { keep = 1 }
     keep && (/^Startstate|^Rule|Assertion failed|Invariant|violated|deadlock|read of undefined|out-of-range/) { print }
     /End of the error trace/ { keep = 0 }' "$build/$name.log" > "$build/$name.trace"

if [ "$expect" = pass ]; then
  [ $status -eq 0 ] || fail "exit $status, see $build/$name.log"
  grep -q '^[[:space:]]*No error found' "$build/$name.log" || fail "no 'No error found' in $build/$name.log"
  verdict="pass"
else
  [ $status -ne 0 ] || fail "expected '$expect' but the run passed"
  grep -q -F "$expect" "$build/$name.trace" || fail "expected '$expect', see $build/$name.log"
  verdict="fails as expected: $expect"
fi

echo "$name: $verdict; $explored; $seconds s wall, $threads threads"
echo "$name ok $explored; $seconds s wall, $threads threads; $verdict" >> "$build/summary.txt"
