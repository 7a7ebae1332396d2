#!/bin/bash
# Four-state simulation of the chip RTL from an unknown start with the slot table empty.
# RTL_SOURCE may name another tree of the sources (designs/, rtl/ and this bench), such as release 1.1's
# patched copy. RTL_REPLACE may name private copies of RTL files, which stand in for the files of the same name.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source=$(cd "${RTL_SOURCE:-$root}" && pwd) || { echo "no source tree ${RTL_SOURCE:-}"; exit 1; }
build=${BUILD_DIR:-$root/build/xprop}
seed=${SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$build"

# FILE LIST
list=$build/files.f
: > "$list"
files=$(python3 "$root/scripts/design_files.py" "$source/designs/ddt_chip.json") || exit 1
for file in $files; do
  path=$source/$file
  for copy in ${RTL_REPLACE:-}; do
    if [ "$(basename "$copy")" = "$(basename "$file")" ]; then
      path=$(cd "$(dirname "$copy")" && pwd)/$(basename "$copy")
      echo "replaced: $file by $path"
    fi
  done
  echo "$path" >> "$list"
done
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
  echo "$kit/sg13g2_sram/verilog/$macro.v" >> "$list"
done
echo "$kit/sg13g2_io/verilog/sg13g2_io.v" >> "$list"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$list"
echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$list"
echo "$source/tests/xprop/ddt_xprop_tb.sv" >> "$list"

# SIMULATION
log=$build/xprop.log
make -s -C "$root" xprop-sim XPROP_LIST="$list" XPROP_TOP=ddt_xprop_tb XPROP_SEED="$seed" XPROP_LOG="$log"
rc=$?
grep -E "^XPROP" "$log" | head -40
if [ $rc -ne 0 ] || [ "$(grep -E '^XPROP (PASS|FAIL)' "$log" | tail -1)" != "XPROP PASS" ]; then
  echo "four-state simulation failed (exit $rc), see $log"
  exit 1
fi
echo "four-state simulation passed, see $log"
