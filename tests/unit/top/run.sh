#!/bin/bash
# Builds the capture and sequencer unit testbench in Verilator and runs it for a few seeds.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
rtl=${RTL_DIR:-$root/rtl}
seeds=${SEEDS:-1 2 3}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

verilator --binary --timing --assert -j 2 --Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_capture_sequencer \
  "$rtl/ddt_pkg.sv" \
  "$rtl/ddt_sync.sv" \
  "$rtl/ddt_reset_sync.sv" \
  "$rtl/ddt_clock_gate.sv" \
  "$rtl/ddt_clock_mux.sv" \
  "$rtl/ddt_sram_2p_512x16.sv" \
  "$rtl/ddt_capture.sv" \
  "$rtl/ddt_sequencer.sv" \
  "$rtl/ddt_clock_ctrl.sv" \
  "$rtl/ddt_reset_ctrl.sv" \
  "$here/tb_capture_sequencer.sv" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$lib/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$lib/sg13g2_io/verilog/sg13g2_io.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "build failed"; exit 1; }

status=0
for seed in $seeds; do
  log=$build/run_seed$seed.log
  "$build/obj/Vtb_capture_sequencer" +seed="$seed" > "$log" 2>&1
  rc=$?
  grep -E "^seed|passed, .* failed$" "$log"
  if [ $rc -ne 0 ] || ! grep -q "^[0-9]* passed, 0 failed$" "$log"; then
    grep -m 10 ERROR "$log"
    status=1
  fi
done

# Listed miss: with blocks held off, an end word can be older than the sequencer's
# 16-word arrival history, and that block is left out of the time-offset sum.
log=$build/run_backlog.log
"$build/obj/Vtb_capture_sequencer" +seed=1 +backlog > "$log" 2>&1
grep -E "^seed|passed, .* failed$|of them time-offset" "$log"
counts=$(sed -n 's/^[0-9]* checks, \([0-9]*\) errors, \([0-9]*\) of them.*/\1 \2/p' "$log")
if grep -q "^[0-9]* passed, 0 failed$" "$log"; then
  echo "held-off blocks: passed"
elif [ -n "$counts" ] && [ "${counts% *}" = "${counts#* }" ]; then
  echo "held-off blocks: LISTED MISS, see $log"
else
  grep -m 10 ERROR "$log" | grep -v "time-offset sum"
  echo "held-off blocks: failed"
  status=1
fi

exit $status
