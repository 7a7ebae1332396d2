#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir=${RTL_DIR:-$root/build/eco12/src/rtl}
model_dir=${MODEL_DIR:-$root/build/eco12/src/model}
build=${BUILD_DIR:-$root/build/unit_partition_rules}
cases=${CASES:-write_rate slot_number reset_release test_mode commit_running commit_distance replaced_set first_block engine_enable record_rates pass_edge reload_update slip_load commit_only slip_count start_order scan_order dense_load reset_load write_load write_dense commit_lead load_powers scan_age heavy_load heavy_sweep heavy_reload heavy_reload_sweep}
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gate_cell=$root/tests/unit/track/sg13g2_slgcp_1.sv
lib=${PDK_ROOT}/ihp-sg13g2/libs.ref

for dir in "$rtl_dir" "$model_dir"; do
  if [ ! -d "$dir" ]; then
    echo "FAIL: no $dir (make eco12-src writes the patched sources)"
    exit 1
  fi
done
mkdir -p "$build"

cat > "$build/sim.vlt" <<VLT
\`verilator_config
lint_off -file "*/RM_IHPSG13_*"
VLT

# BUILD, ONE PARTITION A SIZE
# The partition is built at one, two and three engines from a copy of the
# package with ENGINES changed.
macros=""
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
  macros="$macros $sram/$macro.v"
done
units=""
for unit in clock_gate sram_2p_256x32 sram_1p_256x32 sram_1p_512x32 sram_1p_1024x32 ca_gen nco epl lag_bank engine \
            track_mul track corr; do
  units="$units $rtl_dir/ddt_$unit.sv"
done

build_engines() {
  engines=$1
  dir=$build/engines$engines
  mkdir -p "$dir"
  sed "s/localparam int ENGINES = [0-9]*;/localparam int ENGINES = $engines;/" "$rtl_dir/ddt_pkg.sv" > "$dir/ddt_pkg.sv"
  grep -q "localparam int ENGINES = $engines;" "$dir/ddt_pkg.sv" || { echo "FAIL: ENGINES not set in the package copy"; return 1; }
  verilator --binary --timing --assert -j 2 --threads 1 -DFUNCTIONAL --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TICKCOUNT \
    "$build/sim.vlt" "$dir/ddt_pkg.sv" $units $macros "$gate_cell" "$here/tb_partition_rules.sv" \
    --top-module tb_partition_rules -Mdir "$dir/obj" -o tb -CFLAGS -O0 > "$dir/build.log" 2>&1 \
    || { grep '%Error' "$dir/build.log" | head -20; echo "FAIL: bench build at ENGINES = $engines"; return 1; }
}

# RUN
# A run passes when the bench prints its PASS line and exits 0; a fired
# assertion stops it with a non-zero status.
status=0
run_case() {
  name=$1
  engines=$2
  seed=$3
  mode=$4
  shift 4
  log=$build/engines$engines/$name-$mode-seed$seed.log
  "$build/engines$engines/obj/tb" +case=$name +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 "$@" > "$log" 2>&1
  rc=$?
  if [ $rc -eq 0 ] && grep -q '^PASS' "$log"; then
    grep '^PASS' "$log"
  else
    grep -e '^ERROR' -e 'Assertion failed' -e '%Error' "$log" | head -8
    echo "FAIL: $name, engines $engines, seed $seed, $mode, exit status $rc, see $log"
    status=1
  fi
}

for engines in 1 2 3; do
  build_engines $engines || exit 1
done

for name in $cases; do
  case $name in
    slot_number)
      for engines in 1 2 3; do run_case slot_number $engines 1 func; done ;;
    reset_release)
      for engines in 1 2 3; do
        run_case reset_release $engines 1 func
        run_case reset_release $engines 2 scan +test_mode
      done ;;
    test_mode)
      for engines in 1 2 3; do
        for seed in 1 2 3; do run_case test_mode $engines $seed scan +test_mode; done
      done ;;
    write_rate)
      # The whole chip, packets as dense as the packet port takes them, and
      # every burst at partition 0 held to the rule of the commit_running case.
      dir=$build/write_rate
      mkdir -p "$dir"
      chip_sources="$rtl_dir/ddt_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/ddt_pkg.sv$')"
      kit=""
      for model in sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                   sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                   sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_io/verilog/sg13g2_io.v \
                   sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v; do
        kit="$kit $lib/$model"
      done
      if ! verilator --binary --timing --assert -j 2 --threads 1 -DFUNCTIONAL --timescale 1ns/1ps \
             -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
             $chip_sources "$here/tb_write_rate.sv" $kit --top-module tb_write_rate -Mdir "$dir/obj" -o tb > "$dir/build.log" 2>&1; then
        grep '%Error' "$dir/build.log" | head -20
        echo "FAIL: write_rate bench build"
        status=1
        continue
      fi
      for mode in func scan; do
        flag=""
        [ $mode = scan ] && flag=+test_mode
        log=$dir/$mode.log
        "$dir/obj/tb" +verilator+seed+1 $flag > "$log" 2>&1
        rc=$?
        grep -e '^  burst of 8' -e '^ERROR' "$log" | head -8
        if [ $rc -eq 0 ] && grep -q '^PASS' "$log"; then
          echo "PASS: write_rate, $(grep "writes sent" "$log" | sed "s/^ *//")"
        else
          echo "FAIL: write_rate, $mode, exit status $rc, see $log"
          status=1
        fi
      done
      # Probe: one idle cycle more than the rule must fail in the scan
      # configuration, where the packet path reaches the rule exactly.
      log=$dir/probe_rule.log
      "$dir/obj/tb" +verilator+seed+1 +test_mode +rule_extra=1 > "$log" 2>&1
      if grep -q '^FAIL write rate' "$log"; then
        echo "probe write_rate: a rule one cycle longer failed as it should"
      else
        echo "FAIL: probe write_rate, a rule one cycle longer did not fail, see $log"
        status=1
      fi ;;
    commit_running)
      for engines in 1 2 3; do
        for seed in 1 2 3; do run_case commit_running $engines $seed func; done
      done
      # Probe outside the verdict: writes back to back on every cycle, which
      # the packet path never gives, show where the partition's limit lies.
      for engines in 1 2 3; do
        log=$build/engines$engines/commit_running-back_to_back.log
        "$build/engines$engines/obj/tb" +case=commit_running +seed=1 +verilator+seed+1 +verilator+rand+reset+2 \
          +burst=1 +idle=0 > "$log" 2>&1
        rc=$?
        if [ $rc -eq 0 ] && grep -q '^PASS' "$log"; then
          result="passed"
        else
          result="failed: $(grep -m1 -o 'engine [0-9]: [^"]*' "$log" || grep -m1 '^ERROR' "$log")"
        fi
        echo "probe commit_running back to back, engines $engines (not in the verdict, outside the interface rule): $result"
      done ;;
    commit_distance|replaced_set|first_block|engine_enable)
      run_case $name 2 1 func
      run_case $name 3 2 func ;;
    pass_edge|reload_update|slip_load|commit_only|slip_count|start_order|load_powers|scan_age)
      for engines in 1 2 3; do run_case $name $engines $engines func; done ;;
    scan_order)
      for engines in 2 3; do run_case scan_order $engines 1 func; done ;;
    record_rates)
      for engines in 2 3; do
        vectors=$build/engines$engines/rates.hex
        ${PYTHON:-python3} -B "$here/rates.py" --model "$model_dir" --engines $engines --out "$vectors" \
          || { echo "FAIL: record_rates vectors at ENGINES = $engines"; status=1; continue; }
        run_case record_rates $engines 1 func +vectors="$vectors"
      done ;;
    dense_load|reset_load|heavy_load|heavy_sweep|heavy_reload|heavy_reload_sweep)
      for engines in 1 2 3; do run_case $name $engines $engines func; done ;;
    write_dense|commit_lead)
      # A second run with assertions off counts the records past a fired one.
      # commit_lead takes +lead=N (COMMIT_LEAD here), by default the interface
      # note's lead: 60 cycles, 50 at three engines.
      for engines in 1 2 3; do
        lead=60
        if [ $engines = 3 ]; then lead=50; fi
        run_case $name $engines $engines func +lead=${COMMIT_LEAD:-$lead}
        run_case $name $engines $engines assertions_off +lead=${COMMIT_LEAD:-$lead} +assertions_off
      done ;;
    write_load)
      # About 0.97 chips a sample, so the interval ends move through the pass.
      for engines in 1 2 3; do
        vectors=$build/engines$engines/write_load.hex
        ${PYTHON:-python3} -B "$here/rates.py" --model "$model_dir" --engines $engines --blocks 200 \
          --code-rate 0xF851EB85 --seed 2 --out "$vectors" \
          || { echo "FAIL: write_load vectors at ENGINES = $engines"; status=1; continue; }
        run_case write_load $engines 1 func +vectors="$vectors"
        run_case write_load $engines 1 assertions_off +vectors="$vectors" +assertions_off
      done ;;
    *)
      echo "FAIL: unknown case $name"
      status=1 ;;
  esac
done

if [ $status -ne 0 ]; then
  echo "FAIL: partition rules"
  exit 1
fi
echo "PASS: partition rules"
