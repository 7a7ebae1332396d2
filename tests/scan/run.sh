#!/bin/bash
# Scan shift simulation of the stitched netlists: the top's and the partition's, from their placed DEF.
# CHIP_DEF and CORR_DEF choose other layouts; CHIP_NETLIST and CORR_NETLIST take netlists as they stand.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan}
threads=${THREADS:-2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
chip_def=${CHIP_DEF:-$root/build/ddt_chip/ddt_chip_placed.def}
corr_def=${CORR_DEF:-$root/build/ddt_corr/ddt_corr_placed.def}
corr_lef=${CORR_LEF:-$root/build/ddt_corr/views/ddt_corr.lef}
mkdir -p "$build"

# NETLISTS
lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef"
lefs="$lefs $platform/lef/bondpad_70x70.lef $corr_lef"
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist; do
  lefs="$lefs $kit/sg13g2_sram/lef/$macro.lef"
done
netlist() {
  SCAN_LEFS="$lefs" SCAN_DEF="$1" SCAN_NETLIST="$2" \
    openroad -no_init -exit -threads 1 "$here/write_netlist.tcl" > "$2.log" 2>&1 \
    || { tail -20 "$2.log"; echo "netlist from $1 failed"; exit 1; }
}
chip_v=${CHIP_NETLIST:-}
corr_v=${CORR_NETLIST:-}
if [ -z "$chip_v" ]; then
  chip_v=$build/ddt_chip.v
  netlist "$chip_def" "$chip_v"
fi
if [ -z "$corr_v" ]; then
  corr_v=$build/ddt_corr.v
  netlist "$corr_def" "$corr_v"
fi

# CELL MODELS FROM LIBERTY
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -ignore_miss_func -ignore_miss_dir $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
  write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || { tail -20 "$build/cells.log"; echo "cell models failed"; exit 1; }

# BUILD
verilator --binary --timing -j "$threads" --Mdir "$build/obj" --top-module ddt_scan_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-LATCH -Wno-UNOPTFLAT \
  --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
  "$build/cells.v" "$here/cells_extra.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$corr_v" "$chip_v" "$here/ddt_scan_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; echo "build failed"; exit 1; }

# SHIFT
top_flops=$(grep -c "^ *sg13g2_sdf" "$chip_v")
part_flops=$(grep -c "^ *sg13g2_sdf" "$corr_v")
log=$build/scan.log
"$build/obj/Vddt_scan_tb" +top_flops="$top_flops" +part_flops="$part_flops" +verilator+rand+reset+2 > "$log" 2>&1
rc=$?
grep "^SCAN" "$log"
if [ $rc -ne 0 ] || [ "$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)" != "SCAN PASS" ]; then
  echo "scan shift simulation failed, see $log"
  exit 1
fi
echo "scan shift simulation passed, see $log"
