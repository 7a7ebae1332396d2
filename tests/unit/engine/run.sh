#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_engine}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

cat > "$build/sim.vlt" <<VLT
\`verilator_config
lint_off -file "*/RM_IHPSG13_*"
VLT

verilator --binary --timing --assert -j 2 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TICKCOUNT \
  "$build/sim.vlt" \
  "$root/rtl/ddt_pkg.sv" \
  "$root/rtl/ddt_sram_2p_256x32.sv" \
  "$root/rtl/ddt_ca_gen.sv" \
  "$root/rtl/ddt_nco.sv" \
  "$root/rtl/ddt_epl.sv" \
  "$root/rtl/ddt_lag_bank.sv" \
  "$root/rtl/ddt_engine.sv" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/unit/engine/tb_engine.sv" \
  --top-module tb_engine -Mdir "$build/obj" -o tb > "$build/build.log" 2>&1 \
  || { grep '%Error' "$build/build.log" | head -20; echo "FAIL: engine bench build"; exit 1; }

"$build/obj/tb" > "$build/run.log" 2>&1 || { tail -20 "$build/run.log"; echo "FAIL: engine unit test"; exit 1; }
grep -q '^PASS' "$build/run.log" || { echo "FAIL: no PASS line"; exit 1; }
grep coverage "$build/run.log"

# Port A's two assertions fail in the same cycle, so the second needs an error limit of 2.
status=0
for case in "grant 1 two requesters" "grant 2 without trk_grant" "window 1 before the first pass_done" \
            "field 1 which the direct loop does not write" "load 1 seed load outside the first cycle of a pass" \
            "late 1 after its pass started" "far 1 more than 9 blocks ahead" "order 1 out of slot order" "short 1 not 64 samples"; do
  set -- $case
  name=$1
  limit=$2
  shift 2
  text="$*"
  log="$build/bad_${name}_$limit.log"
  if "$build/obj/tb" +bad="$name" +verilator+error+limit+"$limit" > "$log" 2>&1; then
    echo "FAIL: case $name passed"
    status=1
  elif grep -q "Assertion failed.*$text" "$log"; then
    echo "case $name: $text"
  else
    echo "FAIL: case $name failed without its assertion"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS: engine unit test"
exit $status
