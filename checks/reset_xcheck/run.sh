#!/usr/bin/env bash
# usage: checks/reset_xcheck/run.sh OUT rtl [RTL_FOLDER]
#        checks/reset_xcheck/run.sh OUT netlist TOP_NETLIST LANE_NETLIST
set -u -o pipefail
cd "$(dirname "$0")/../.."

out=$1
kind=$2
shift 2
here=checks/reset_xcheck
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mkdir -p "$out"
rm -f "$out"/design.v "$out"/sim

case $kind in
  rtl)
    folder=${1:-rtl}
    sources="$folder/reschen_pkg.sv $(ls "$folder"/*.sv | grep -v '/reschen_pkg.sv$' | sort | tr '\n' ' ')"

    # Icarus does not parse every construct of the RTL, so Yosys's slang frontend, the one
    # that synthesis uses, elaborates it into word-level Verilog with the hierarchy kept.
    # Kit cells and SRAMs stay black boxes here and take the kit's models below.
    cat > "$out"/elaborate.ys <<EOF
read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang -D FUNCTIONAL $sources --top reschen_raw --keep-hierarchy
hierarchy -top reschen_raw
check -assert
write_verilog -noattr $out/design.v
EOF
    if ! yosys -q -l "$out"/elaborate.log "$out"/elaborate.ys > /dev/null 2>&1; then
      grep -iE "error" "$out"/elaborate.log | head -10
      echo "XCHECK FAIL setup: Yosys did not elaborate $folder, see $out/elaborate.log"
      exit 1
    fi
    # $bwmux has no Verilog expression, so Yosys's own cell models come along
    design=("$out"/design.v "$(yosys-config --datdir)/simlib.v")
    defines=()
    ;;
  netlist)
    design=("$1" "$2")
    defines=(-DNETLIST)
    ;;
  *)
    echo "XCHECK FAIL setup: unknown design kind $kind"
    exit 1
    ;;
esac

for file in "${design[@]}"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL setup: $file is missing"
    exit 1
  fi
done

begin=$SECONDS
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -o "$out"/sim -s reset_xcheck_tb $here/reset_xcheck_tb.v "${design[@]}" \
  $cells/verilog/sg13g2_stdcell.v $cells/verilog/sg13g2_udp.v \
  $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > "$out"/build.log 2>&1
if [ ! -f "$out"/sim ]; then
  grep -v "sorry: ifnone" "$out"/build.log | head -20
  echo "XCHECK FAIL setup: iverilog did not build the simulation, see $out/build.log"
  exit 1
fi
timeout 600 vvp -n "$out"/sim > "$out"/sim.log 2>&1
status=$?
grep -vE "^(VCD|WARNING)" "$out"/sim.log | grep -v '\$finish called'
echo "simulation took $((SECONDS - begin)) s"
if [ $status -ne 0 ] || grep -q "^XCHECK FAIL" "$out"/sim.log || ! grep -q "^XCHECK PASS" "$out"/sim.log; then
  grep -q "^XCHECK" "$out"/sim.log || echo "XCHECK FAIL simulation: no verdict (exit $status), see $out/sim.log"
  exit 1
fi
