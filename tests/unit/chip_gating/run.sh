#!/bin/bash
# Builds the whole chip in Verilator and runs the bench's cases at its pins.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_chip_gating}
rtl=${RTL_DIR:-$root/rtl}
runs=${RUNS:-"case=engine_stop,engine=0 case=engine_stop,engine=1 case=load_beside case=scan_order case=start_bits case=slip_count case=reload_powers"}
threads=${THREADS:-2}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# A partition netlist, such as the mutants check's, replaces ddt_corr.sv.
netlist=${CORR_NETLIST:-}
sources=("$rtl/ddt_pkg.sv")
for file in "$rtl"/*.sv; do
  case "$(basename "$file")" in
    ddt_pkg.sv) ;;
    ddt_corr.sv) [ -n "$netlist" ] || sources+=("$file") ;;
    *) sources+=("$file") ;;
  esac
done
[ -z "$netlist" ] || sources+=("$netlist")

# The mutants check builds without --assert, as VERILATOR_FLAGS="" does.
flags=${VERILATOR_FLAGS---assert}
verilator --binary --timing $flags -j "$threads" --Mdir "$build/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
  -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_chip_gating \
  "${sources[@]}" \
  "$here/tb_chip_gating.sv" \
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

# Each run also starts from all ones, as the mutant runs of sign-off do.
status=0
for run in $runs; do
  for start in 0 1; do
    log=$build/$run.start$start.log
    args=()
    for arg in ${run//,/ }; do
      args+=("+$arg")
    done
    # RUN_ARGS adds plusargs to every run, such as +signoff_mutant=N with that netlist.
    "$build/obj/Vtb_chip_gating" "${args[@]}" ${RUN_ARGS:-} +verilator+rand+reset+$start +verilator+seed+1 > "$log" 2>&1
    rc=$?
    grep -E "^(ERROR|PASS|FAIL)|records of blocks|overflow|first record|differ from|writes to|records of slots|loads in|records checked" "$log"
    if [ $rc -ne 0 ] || ! grep -q "^BENCH PASS$" "$log"; then
      echo "FAIL $run from start $start (see $log)"
      status=1
    fi
  done
done
exit $status
