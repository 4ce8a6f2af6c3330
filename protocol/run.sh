#!/bin/sh
# usage: run.sh NAME MODEL THREADS EXPECTED [CONSTANT=VALUE ...]
set -eu

name=$1
model=$2
threads=$3
expected=$4
shift 4

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/protocol
mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL $name: rumur not found (Debian package rumur)"
  exit 1
fi

# constants are set by rewriting their declaration, and a name that matches nothing is an error
cp "$root/$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: [0-9]*;" "$build/$name.m"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$build/$name.m"
done

rumur --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

start=$(date +%s)
status=0
timeout "${MODEL_TIMEOUT:-300}" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -n 1 || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: timed out after $seconds s"
  exit 1
fi
# a run with no expected message must find no error, a fault run must stop on its message
if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -m 1 -E 'failed|violated|deadlock|undefined' "$build/$name.log" | sed 's/^[[:space:]]*//'), see $build/$name.log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expected" "$build/$name.log"; then
  echo "PASS $name: stops on \"$expected\" after $states in $seconds s"
  exit 0
fi
echo "FAIL $name: expected \"$expected\", see $build/$name.log"
exit 1
