#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${1:-build/bench}
mkdir -p $out
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=8.695

# The kit's model of the clock gate is built from a UDP, which Verilator does not take, so the bench is built
# with this behavioural model of the same cell. The sign-off tool brings its own cell models.
cat > $out/sg13g2_slgcp_1.v <<'EOF'
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

rtl="rtl/reschen_pkg.sv $(ls rtl/*.sv | grep -v reschen_pkg.sv)"

verilator --binary --timing -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module reschen_raw_tb -Mdir $out/obj \
  $rtl \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $out/sg13g2_slgcp_1.v \
  tb/reschen_raw_tb.sv > $out/build.log 2>&1
if [ ! -x $out/obj/Vreschen_raw_tb ]; then
  grep -A4 "%Error" $out/build.log | head -40
  echo "bench build failed, see $out/build.log"
  exit 100
fi

[ "${BENCH_BUILD_ONLY:-0}" = 1 ] && exit 0

mapfile -t runs < tb/runs.txt

failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/$(echo "$run" | sed 's/^+test=//; s/ .*//').log
  begin=$(date +%s.%N)
  $out/obj/Vreschen_raw_tb $run +period_ns=$period > $log 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1)
  last=$(grep -v "^- " $log | tail -1)
  if [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    [ -z "$verdict" ] && verdict="no verdict (crash or time-out)"
  fi
  printf "%-64s %6.2f s  %s\n" "$name" "$seconds" "$verdict"
  grep "^FIGURE" $log | sed 's/^/    /'
done
printf "all runs %.2f s, %d failed\n" "$(echo "$(date +%s.%N) - $start" | bc)" $failed
exit $failed
