#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_1p1=${RTL_1P1:-$root/build/eco/src/rtl}
rtl_1p2=${RTL_1P2:-$root/build/eco12p/src/rtl}
build=${BUILD_DIR:-$root/build/unit_lockstep}
seeds=${SEEDS:-1 2 3 4}
engine_cycles=${ENGINE_CYCLES:-300000}
corr_cycles=${CORR_CYCLES:-300000}
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gate_cell=$root/tests/unit/track/sg13g2_slgcp_1.sv

for dir in "$rtl_1p1" "$rtl_1p2"; do
  if [ ! -d "$dir" ]; then
    echo "FAIL: no $dir (make eco-src and make eco12p-src write the patched sources)"
    exit 1
  fi
done
# Release 1.2's patches 04 to 08 change function on purpose, so the bench
# takes release 1.1 with only the power patches 01 to 03 as its "1p2" side.
echo "lock step: release 1.1 ($rtl_1p1) against release 1.1 with release 1.2's power patches 01 to 03 ($rtl_1p2)"
rm -rf "$build/rtl_1p1" "$build/engine" "$build/corr"
mkdir -p "$build/rtl_1p1" "$build/engine" "$build/corr"

# RELEASE 1.1 UNDER ITS OWN NAMES
# Every module and the package of release 1.1 take the prefix ddt_1p1_, so
# that both releases build into one simulation.
for file in "$rtl_1p1"/ddt_*.sv; do
  name=$(basename "$file" | sed 's/^ddt_/ddt_1p1_/')
  sed -E 's/\bddt_([a-z0-9_]+)/ddt_1p1_\1/g' "$file" > "$build/rtl_1p1/$name"
done

cat > "$build/sim.vlt" <<VLT
\`verilator_config
lint_off -file "*/RM_IHPSG13_*"
VLT

# BUILD
# Both benches start from a random state, which the first reset clears.
options="--binary --timing --assert -j 2 --threads 1 -DFUNCTIONAL --x-assign unique --x-initial unique
  -Wno-fatal -Wno-lint -Wno-style -Wno-TICKCOUNT"

engine_files=""
for unit in pkg sram_2p_256x32 ca_gen nco epl lag_bank engine; do
  engine_files="$engine_files $build/rtl_1p1/ddt_1p1_$unit.sv $rtl_1p2/ddt_$unit.sv"
done
verilator $options "$build/sim.vlt" $engine_files \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$here/tb_lockstep_engine.sv" \
  --top-module tb_lockstep_engine -Mdir "$build/engine/obj" -o tb > "$build/engine/build.log" 2>&1 \
  || { grep '%Error' "$build/engine/build.log" | head -20; echo "FAIL: engine bench build"; exit 1; }

corr_files=""
for unit in pkg clock_gate sram_2p_256x32 sram_1p_256x32 sram_1p_512x32 sram_1p_1024x32 ca_gen nco epl lag_bank engine \
            track_mul track corr; do
  corr_files="$corr_files $build/rtl_1p1/ddt_1p1_$unit.sv $rtl_1p2/ddt_$unit.sv"
done
macros=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
  macros="$macros $sram/$macro.v"
done
verilator $options "$build/sim.vlt" $corr_files $macros "$gate_cell" \
  "$here/tb_lockstep_corr.sv" \
  --top-module tb_lockstep_corr -Mdir "$build/corr/obj" -o tb > "$build/corr/build.log" 2>&1 \
  || { grep '%Error' "$build/corr/build.log" | head -20; echo "FAIL: partition bench build"; exit 1; }

# RUN
# A bench run fails on a port mismatch, on an assertion of either release
# and on a coverage count of zero.
status=0
for bench in engine corr; do
  if [ "$bench" = engine ]; then
    cycles=$engine_cycles
  else
    cycles=$corr_cycles
  fi
  for seed in $seeds; do
    log=$build/$bench/seed$seed.log
    "$build/$bench/obj/tb" +seed=$seed +cycles=$cycles +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
    rc=$?
    if [ $rc -eq 0 ] && grep -q '^PASS' "$log"; then
      grep -e '^COVERAGE' -e '^PASS' "$log" | sed "s/^/$bench: /"
    else
      grep -e '^MISMATCH' -e 'Assertion failed' -e '^FAIL' -e '^COVERAGE' -e '%Error' "$log" | head -12 | sed "s/^/$bench: /"
      echo "FAIL: $bench lock-step bench, seed $seed, exit status $rc, see $log"
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  exit 1
fi
echo "PASS: release 1.2's power patches 01 to 03 run in lock step with release 1.1"
