#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir=${RTL_DIR:-$root/build/eco12/src/rtl}
model_dir=${MODEL_DIR:-$root/build/eco12/src/model}
build=${BUILD_DIR:-$root/build/unit_noise_field}
seed=${SEED:-1}

for dir in "$rtl_dir" "$model_dir"; do
  if [ ! -d "$dir" ]; then
    echo "FAIL: no $dir (make eco12-src writes the patched sources)"
    exit 1
  fi
done
mkdir -p "$build"

# VECTORS FROM THE REFERENCE MODEL
${PYTHON:-python3} -B "$here/vectors.py" --model "$model_dir" --out "$build/vectors.hex" --seed "$seed" $VECTOR_OPTIONS

# BUILD
# The bench package is the one of the tracking unit's own testbench. The
# engine stand-in is this bench's own, with release 1.2's seed load ports.
bench=$root/tests/unit/track
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl="$rtl_dir/ddt_pkg.sv $rtl_dir/ddt_sram_1p_256x32.sv $rtl_dir/ddt_sram_1p_512x32.sv $rtl_dir/ddt_sram_1p_1024x32.sv $rtl_dir/ddt_track_mul.sv $rtl_dir/ddt_track.sv"
models="-DFUNCTIONAL $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_noise_field --Mdir "$build/obj" -o tb_noise_field \
  $rtl $models \
  "$bench/trk_bench_pkg.sv" "$here/ddt_engine_standin.sv" "$here/tb_noise_field.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "FAIL: testbench build"; exit 1; }

# RUN
status=0
"$build/obj/tb_noise_field" +verilator+seed+$seed +vectors="$build/vectors.hex" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$build/run.log"; then
  echo "FAIL: noise field unit test, exit status $status"
  exit 1
fi
