#!/bin/bash
# usage: run_unit.sh OUT BENCH SOURCE [RELEASE...]
set -u

out=$1
bench=$2
source=$3
shift 3
top=${bench}_tb
testbench=${UNIT_TESTBENCH:-$source/tb/unit/$top.sv}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
begin=$SECONDS

case $bench in
  ahb_bridge) files="reschen_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv ahb_slave.sv register_bridge.sv" ;;
  lane_input) files="reschen_pkg.sv lane_input.sv" ;;
  equalizer) files="reschen_pkg.sv clock_gate.sv equalizer.sv" ;;
  pr4_detector) files="reschen_pkg.sv clock_gate.sv pr4_detector.sv" ;;
  decoder_8b10b) files="decoder_8b10b.sv" ;;
  read_lane) files="reschen_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv sram_512x64.sv lane_input.sv equalizer.sv
    pr4_detector.sv sync_framer.sv decoder_8b10b.sv block_compare.sv copy_store.sv lane_regs.sv lane_output.sv read_lane.sv" ;;
  top_datapath) files="reschen_pkg.sv clock_gate.sv sram_512x64.sv write_distributor.sv rewrite_buffer.sv rewrite_output.sv
    lane_counters.sv" ;;
  *) echo "unknown unit bench $bench"; exit 1 ;;
esac

vectors=""
case $bench in
  lane_input | equalizer | pr4_detector | decoder_8b10b) vectors=$out/vectors/$bench.hex ;;
esac

# The run is built from SOURCE's rtl/ and tb/unit/ and stands for each further release folder only
# where that folder holds the same files.
shared="$(for file in $files; do echo rtl/$file; done) tb/unit/$top.sv tb/unit/sg13g2_slgcp_1.v"
[ -n "$vectors" ] && shared="$shared tb/unit/golden_dsp.py"
for release in "$@"; do
  for file in $shared; do
    if ! cmp -s $source/$file $release/$file; then
      echo "$file differs between $source and $release, so the run does not cover $release"
      exit 1
    fi
  done
done

rm -rf $out
mkdir -p $out

# build
# Verilator 5.046 splits the long initial blocks of read_lane_tb into C functions that lose a fork's
# sync variable, so function splitting is off. The runs are short, so the C++ is not optimized.
if ! verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" +define+FUNCTIONAL \
  --top-module $top -Mdir $out/obj \
  $(for file in $files; do echo $source/rtl/$file; done) \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $source/tb/unit/sg13g2_slgcp_1.v $testbench > $out/build.log 2>&1 || [ ! -x $out/obj/V$top ]; then
  grep -A4 "%Error" $out/build.log | head -40
  echo "$top build failed, see $out/build.log"
  exit 1
fi

# vectors
arguments=""
if [ -n "$vectors" ]; then
  python3 $source/tb/unit/golden_dsp.py --out $out/vectors --package $source/rtl/reschen_pkg.sv \
    ${UNIT_CORRUPT:+--corrupt $UNIT_CORRUPT} > $out/vectors.log 2>&1 || { cat $out/vectors.log; exit 1; }
  arguments=+vectors=$vectors
fi

# run
timeout ${UNIT_TIMEOUT:-120} $out/obj/V$top $arguments > $out/run.log 2>&1
status=$?
verdict=$(grep -E "^PASS" $out/run.log | tail -1)
if [ $status -ne 0 ] || [ -z "$verdict" ] || grep -q "^FAIL" $out/run.log; then
  [ $status -eq 124 ] && echo "$top timed out"
  grep -v "^- " $out/run.log | tail -20
  echo "$top failed on $source, exit status $status, see $out/run.log"
  exit 1
fi
echo "$verdict ($source/rtl, $((SECONDS - begin)) s)"
