#!/bin/bash
# Builds the whole chip in Verilator and runs the broadcast latency check with its assertions.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top_chip}
rtl=${RTL_DIR:-$root/rtl}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

sources=("$rtl/ddt_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = ddt_pkg.sv ] || sources+=("$file")
done

verilator --binary --timing --assert -j 2 --Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_chip_latency \
  "${sources[@]}" \
  "$here/tb_chip_latency.sv" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$lib/sg13g2_io/verilog/sg13g2_io.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "build failed"; exit 1; }

log=$build/run.log
"$build/obj/Vtb_chip_latency" > "$log" 2>&1
rc=$?
grep -v "^-" "$log" | tail -20
[ $rc -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$log"
