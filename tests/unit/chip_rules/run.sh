#!/bin/bash
# Builds the whole chip in Verilator and runs the status-word, seed-load, partition-reset and capture-reset cases at its pins.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_chip_rules}
rtl=${RTL_DIR:-$root/rtl}
cases=${CASES:-slow fast slips seed partition_reset_load capture_reset_moments capture_reset_scan}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

sources=("$rtl/ddt_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = ddt_pkg.sv ] || sources+=("$file")
done

verilator --binary --timing --assert -j 2 --Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_chip_rules \
  "${sources[@]}" \
  "$here/tb_chip_rules.sv" \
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

status=0
for name in $cases; do
  log=$build/$name.log
  "$build/obj/Vtb_chip_rules" +case="$name" > "$log" 2>&1
  rc=$?
  grep -E "^(ERROR|PASS|FAIL)|%Error|checked|reach|took effect|first record|array reset ends|released|name block|gaps named|capture resets|judged while lost|against the aimed|aimed at the edge|pulse starts [0-9]* cycles" "$log"
  if [ $rc -ne 0 ] || ! grep -q "^PASS $name$" "$log"; then
    grep -q "^FAIL $name$" "$log" || echo "FAIL $name (no verdict, see $log)"
    status=1
  fi
done

# PROBES
# Against the figures of the block before, every packet must fail.
for name in slow slips; do
  log=$build/probe_$name.log
  "$build/obj/Vtb_chip_rules" +case="$name" +probe_late > "$log" 2>&1
  wrong=$(grep -o "[0-9]* wrong sums, [0-9]* wrong slip counts" "$log")
  if grep -q "^FAIL $name$" "$log" && [ -n "$wrong" ] && [ "${wrong}" != "0 wrong sums, 0 wrong slip counts" ]; then
    echo "probe $name: the check failed as it should ($wrong)"
  else
    echo "probe $name: the check did not fail, see $log"
    status=1
  fi
done
# Without the array reset the old sets go on, and their records must fail.
log=$build/probe_no_reset.log
"$build/obj/Vtb_chip_rules" +case=partition_reset_load +probe_no_reset > "$log" 2>&1
old=$(grep -o "^[0-9]* records of the old sets" "$log" | grep -o "^[0-9]*")
if grep -q "^FAIL partition_reset_load$" "$log" && [ -n "$old" ] && [ "$old" -gt 0 ]; then
  echo "probe no_reset: the check failed as it should ($old records of the old sets after the reset's block)"
else
  echo "probe no_reset: the check did not fail, see $log"
  status=1
fi
# With the two streams' lost flags swapped, a direct capture reset must fail the zero check.
log=$build/probe_swap_lost.log
"$build/obj/Vtb_chip_rules" +case=capture_reset_moments +probe_swap_lost > "$log" 2>&1
wrong=$(grep -o "[0-9]* of them not zero" "$log" | grep -o "^[0-9]*")
if grep -q "^FAIL capture_reset_moments$" "$log" && [ -n "$wrong" ] && [ "$wrong" -gt 0 ]; then
  echo "probe swap_lost: the check failed as it should ($wrong samples not zero while lost)"
else
  echo "probe swap_lost: the check did not fail, see $log"
  status=1
fi
exit $status
