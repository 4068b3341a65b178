#!/bin/sh
# usage: murphi/run.sh [build directory]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../build/murphi}
mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur is not installed (Debian package rumur)"
  exit 1
fi

status=0

# the message model has no idle step, so a stuck state is a deadlock;
# the pipeline model clocks every cycle and checks draining as liveness
for entry in rewrite_messages:stuck rewrite_pipeline:off; do
  model=${entry%%:*}
  deadlock=${entry##*:}

  if ! rumur --threads 2 --deadlock-detection "$deadlock" --colour off \
       --output "$build/$model.c" "$here/$model.m"; then
    echo "FAIL $model: rumur did not translate the model"
    status=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "FAIL $model: the verifier did not compile"
    status=1
    continue
  fi

  timeout 300 "$build/$model" >"$build/$model.log" 2>&1
  result=$?
  summary=$(grep -E 'states, .* rules fired' "$build/$model.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ $result -eq 124 ]; then
    echo "FAIL $model: ran past 300 s"
    status=1
  elif [ $result -ne 0 ] || ! grep -q 'No error found' "$build/$model.log"; then
    echo "FAIL $model: $summary"
    grep -A 2 'error trace for' "$build/$model.log" | sed -n 3p
    status=1
  else
    echo "PASS $model: $summary"
  fi
done

exit $status
