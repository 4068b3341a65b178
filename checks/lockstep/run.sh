#!/bin/bash
# usage: checks/lockstep/run.sh OUT DESIGN_RTL REFERENCE_RTL BENCH_FOLDER [SEEDS]
set -u -o pipefail
cd "$(dirname "$0")/../.."

out=$1
design=$2
reference=$3
bench=$4
seeds=${5:-$(seq -s ' ' 1 32)}
jobs=${LOCKSTEP_JOBS:-4}
run_limit=${LOCKSTEP_RUN_LIMIT:-1800}
period=8.695
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in $design/reschen_raw.sv $design/reschen_pkg.sv $reference/reschen_raw.sv $bench/reschen_raw_tb.sv \
  $bench/runs.txt $bench/run_bench.sh $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v; do
  if [ ! -f $file ]; then
    echo "LOCKSTEP FAIL setup: $file is missing"
    exit 1
  fi
done
rm -rf $out
mkdir -p $out/runs

# the clock gate model that the testbench's own script writes, taken from it
sed -n '/^module sg13g2_slgcp_1/,/^endmodule/p' $bench/run_bench.sh > $out/sg13g2_slgcp_1.v
if ! grep -q '^endmodule' $out/sg13g2_slgcp_1.v; then
  echo "LOCKSTEP FAIL setup: no model of sg13g2_slgcp_1 in $bench/run_bench.sh"
  exit 1
fi

python3 -B checks/lockstep/reference_copy.py $reference $out/reference --design $design || exit 1

design_files="$design/reschen_pkg.sv $(ls $design/*.sv | grep -v '/reschen_pkg.sv$')"
verilator --binary --timing -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module reschen_raw_tb -Mdir $out/obj \
  $design_files $(cat $out/reference/files) \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $out/sg13g2_slgcp_1.v checks/lockstep/lockstep_shadow.sv \
  $bench/reschen_raw_tb.sv > $out/build.log 2>&1
if [ ! -x $out/obj/Vreschen_raw_tb ]; then
  grep -A4 "%Error" $out/build.log | head -40
  echo "LOCKSTEP FAIL setup: the lockstep bench did not build, see $out/build.log"
  exit 1
fi

# every run of the list as the testbench's script runs it, then with each seed as the seed sweep does
: > $out/runs/list
while read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  echo "$name|$run +period_ns=$period" >> $out/runs/list
  for seed in $seeds; do
    arguments=$(echo "$run" | sed "s/+verilator+seed+[0-9]*/+verilator+seed+$seed/")
    echo "${name}_seed$seed|$arguments +seed=$seed +period_ns=$period" >> $out/runs/list
  done
done < $bench/runs.txt

one_run() {
  local name=${1%%|*}
  local arguments=${1#*|}
  local begin=$(date +%s.%N)
  timeout $run_limit $out/obj/Vreschen_raw_tb $arguments > $out/runs/$name.log 2>&1
  echo $? > $out/runs/$name.status
  echo "$(date +%s.%N) - $begin" | bc > $out/runs/$name.seconds
}
export -f one_run
export out run_limit

begin=$(date +%s.%N)
xargs -P $jobs -d '\n' -n 1 bash -c 'one_run "$1"' _ < $out/runs/list
wall=$(echo "$(date +%s.%N) - $begin" | bc)

# A run passes with the testbench's pass line and the shadow's, after a normal end. A failing testbench
# run fails here too, because its stimulus may have stopped short.
while IFS='|' read -r name arguments; do
  log=$out/runs/$name.log
  status=$(cat $out/runs/$name.status 2>/dev/null || echo none)
  seconds=$(cat $out/runs/$name.seconds 2>/dev/null || echo 0)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1)
  lockstep=$(grep -E "^LOCKSTEP (PASS|FAIL)" $log | head -1)
  if [ -n "$lockstep" ] && [ "${lockstep#LOCKSTEP FAIL}" != "$lockstep" ]; then
    result="$lockstep"
  elif [ "$status" = 124 ]; then
    result="LOCKSTEP FAIL time-out after $run_limit s"
  elif [ "$status" != 0 ]; then
    result="LOCKSTEP FAIL exit status $status"
  elif [ -z "$verdict" ]; then
    result="LOCKSTEP FAIL no testbench verdict"
  elif [ "$verdict" != "BENCH PASS" ]; then
    result="LOCKSTEP FAIL testbench: $verdict"
  elif [ -z "$lockstep" ]; then
    result="LOCKSTEP FAIL no comparison result"
  else
    result="$lockstep"
  fi
  printf "%-22s %7.2f s  %-12s %s\n" "$name" "$seconds" "${verdict:-no verdict}" "$result"
done < $out/runs/list | tee $out/summary.txt

total=$(wc -l < $out/runs/list)
failed=$(grep -c "LOCKSTEP FAIL" $out/summary.txt)
printf "lockstep of %s against %s: %d runs, %d failed, %.0f s with %d jobs\n" "$design" "$reference" $total $failed $wall $jobs \
  | tee -a $out/summary.txt
[ $failed -eq 0 ]
