#!/bin/bash
# every bench run over a list of seeds; exits with the number of failed runs
set -u
cd "$(dirname "$0")/.."

out=${1:-build/bench_seeds}
seeds=${2:-$(seq -s ' ' 1 32)}
jobs=${BENCH_JOBS:-8}
extra=${BENCH_EXTRA:-}

BENCH_BUILD_ONLY=1 bash tb/run_bench.sh $out || exit 100
rm -rf $out/seeds
mkdir -p $out/seeds

# the seed also reseeds the random start of the resets run
commands=$out/seeds/commands
: > $commands
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  for seed in $seeds; do
    args=$(echo "$run" | sed "s/+verilator+seed+[0-9]*/+verilator+seed+$seed/")
    echo "$out/obj/Vreschen_raw_tb $args +seed=$seed $extra +period_ns=8.695 > $out/seeds/${name}_$seed.log 2>&1" >> $commands
  done
done < tb/runs.txt
xargs -P $jobs -I{} sh -c "{}" < $commands

failed=0
total=0
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  misses=""
  for seed in $seeds; do
    total=$((total + 1))
    last=$(grep -v "^- " $out/seeds/${name}_$seed.log | tail -1)
    if [ "$last" != "BENCH PASS" ]; then
      misses="$misses $seed"
      failed=$((failed + 1))
    fi
  done
  if [ -n "$misses" ]; then
    printf "%-10s failed for seeds%s\n" "$name" "$misses"
  else
    printf "%-10s passed\n" "$name"
  fi
done < tb/runs.txt
echo "$total runs over seeds $seeds, $failed failed"
exit $failed
