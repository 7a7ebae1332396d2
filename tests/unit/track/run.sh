#!/bin/sh
# Lints the tracking unit and the partition top, then builds and runs the unit testbench.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit_track}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl="$rtl_dir/ddt_pkg.sv $rtl_dir/ddt_clock_gate.sv $rtl_dir/ddt_sram_1p_256x32.sv $rtl_dir/ddt_sram_1p_512x32.sv $rtl_dir/ddt_sram_1p_1024x32.sv $rtl_dir/ddt_track_mul.sv $rtl_dir/ddt_track.sv"
models="-DFUNCTIONAL $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"

verilator --lint-only -Wall --top-module ddt_track "$here/lint.vlt" \
  $rtl $models

# The partition top with the real engine, where it exists: warnings in the
# engine's own files are listed, and only those in this unit's files fail.
if [ -f "$rtl_dir/ddt_engine.sv" ]; then
  engine="$rtl_dir/ddt_nco.sv $rtl_dir/ddt_ca_gen.sv $rtl_dir/ddt_epl.sv $rtl_dir/ddt_lag_bank.sv $rtl_dir/ddt_engine.sv $rtl_dir/ddt_sram_2p_256x32.sv"
  engine_models="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  verilator --lint-only -Wall -Wno-fatal --top-module ddt_corr "$here/lint.vlt" \
    $rtl $engine $rtl_dir/ddt_corr.sv $models $engine_models "$here/sg13g2_slgcp_1.sv" \
    > "$build/lint_corr.log" 2>&1 || true
  grep '^%' "$build/lint_corr.log" | grep -v 'Exiting due to' || true
  if grep '^%' "$build/lint_corr.log" | grep -v 'Exiting due to' | grep -q -e '^%Error' -e 'ddt_corr\.sv' -e 'ddt_track'; then
    echo "FAIL: ddt_corr lint with the real engine"
    exit 1
  fi
else
  echo "FAIL: no ddt_engine.sv for the partition lint"
  exit 1
fi

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_track --Mdir "$build" -o tb_track \
  $rtl $rtl_dir/ddt_corr.sv $models \
  "$here/sg13g2_slgcp_1.sv" "$here/trk_bench_pkg.sv" "$here/ddt_engine_standin.sv" "$here/tb_track.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/tb_track" +verilator+seed+${SEED:-1} ${PLUSARGS} | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"

# Early lag interval ends, with the context changing one cycle after pass_done.
"$build/tb_track" +verilator+seed+${SEED:-1} +lag_delay=10 +ctx_late ${PLUSARGS} | tee "$build/run_early.log"
grep -q '^PASS' "$build/run_early.log"
