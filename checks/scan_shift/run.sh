#!/usr/bin/env bash
# usage: checks/scan_shift/run.sh OUT TOP NETLIST [BLOCK_NETLIST...]
set -u -o pipefail
cd "$(dirname "$0")/../.."

out=$1
top=$2
netlist=$3
shift 3
blocks=("$@")
here=checks/scan_shift
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out"/chains.vh "$out"/dut.vh "$out"/sim

for file in "$netlist" "${blocks[@]}" $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL setup: $file is missing"
    exit 1
  fi
done

# chains
block_arguments=()
for block in "${blocks[@]}"; do
  block_arguments+=(--block "$block")
done
python3 $here/trace_chains.py "$netlist" --top "$top" "${block_arguments[@]}" \
  --clocks clk hclk --high rst_n hresetn scan_en test_mode --out "$out" || exit 1

# The kit's flops change Q in the time step of their clock edge. Behind a tree of zero-delay
# clock buffers, a flop whose edge comes a few events later can take its neighbour's new Q,
# so the models are copied here with 100 ps on Q.
sed 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' $cells/sg13g2_stdcell.v > "$out"/sg13g2_stdcell_q_delay.v
if [ "$(grep -c 'buf #0.1 (Q' "$out"/sg13g2_stdcell_q_delay.v)" -lt 10 ]; then
  echo "SCAN FAIL setup: the Q delay was not added to the kit's flop models"
  exit 1
fi

# shift simulation
begin=$SECONDS
iverilog -g2012 -o "$out"/sim -s scan_shift_tb -I "$out" $here/scan_shift_tb.v \
  "$netlist" "${blocks[@]}" "$out"/sg13g2_stdcell_q_delay.v $cells/sg13g2_udp.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > "$out"/build.log 2>&1
if [ ! -f "$out"/sim ]; then
  grep -v "sorry: ifnone" "$out"/build.log | head -20
  echo "SCAN FAIL setup: iverilog did not build the simulation, see $out/build.log"
  exit 1
fi
timeout 3600 vvp -n "$out"/sim > "$out"/sim.log 2>&1
status=$?
grep -E "^(chain|scan_out|SCAN)" "$out"/sim.log
echo "simulation took $((SECONDS - begin)) s"
if [ $status -ne 0 ] || grep -q "^SCAN FAIL" "$out"/sim.log || ! grep -q "^SCAN PASS" "$out"/sim.log; then
  grep -q "^SCAN" "$out"/sim.log || echo "SCAN FAIL simulation: no verdict (exit $status), see $out/sim.log"
  exit 1
fi
