#!/bin/sh
# Lint and unit simulation of the packet port and the measurement path.
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_packet}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL=$ROOT/rtl
mkdir -p "$BUILD"

# Kit models are read as given, so their own warnings are not ours to fix.
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$BUILD/kit.vlt"

KIT_SRAM="$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
KIT_CELLS="-v $CELLS/sg13g2_stdcell.v -v $CELLS/sg13g2_udp.v"
LINT="verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-SYNCASYNCNET --timescale 1ns/1ps -DFUNCTIONAL $BUILD/kit.vlt"

# LINT
$LINT --top-module ddt_pkt_rx $RTL/ddt_pkg.sv $RTL/ddt_sync.sv $RTL/ddt_crc16.sv $RTL/ddt_pkt_rx.sv
$LINT --top-module ddt_config $RTL/ddt_pkg.sv $RTL/ddt_config.sv
$LINT --top-module ddt_meas $RTL/ddt_pkg.sv $RTL/ddt_sram_1p_256x64.sv $RTL/ddt_meas.sv $KIT_SRAM
$LINT --top-module ddt_pkt_tx $RTL/ddt_pkg.sv $RTL/ddt_crc16.sv $RTL/ddt_clock_mux.sv $RTL/ddt_pkt_tx.sv $KIT_CELLS
echo "lint: 4 units clean"

# SIMULATION
SIM="verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL $BUILD/kit.vlt"
SEED=${SEED:-1}

$SIM --top-module tb_packet_in -Mdir "$BUILD/packet_in" -o sim \
  $RTL/ddt_pkg.sv $RTL/ddt_sync.sv $RTL/ddt_crc16.sv $RTL/ddt_pkt_rx.sv $RTL/ddt_config.sv \
  "$ROOT/tests/unit/packet/tb_packet_in.sv" > "$BUILD/packet_in.build.log"
"$BUILD/packet_in/sim" +verilator+seed+$SEED | tee "$BUILD/packet_in.log"
grep -q "^PASS tb_packet_in" "$BUILD/packet_in.log"

$SIM --top-module tb_packet_out -Mdir "$BUILD/packet_out" -o sim \
  $RTL/ddt_pkg.sv $RTL/ddt_crc16.sv $RTL/ddt_clock_mux.sv $RTL/ddt_sram_1p_256x64.sv $RTL/ddt_meas.sv \
  $RTL/ddt_pkt_tx.sv $KIT_SRAM $KIT_CELLS \
  "$ROOT/tests/unit/packet/tb_partition_model.sv" "$ROOT/tests/unit/packet/tb_packet_out.sv" > "$BUILD/packet_out.build.log"
"$BUILD/packet_out/sim" +verilator+seed+$SEED | tee "$BUILD/packet_out.log"
grep -q "^PASS tb_packet_out" "$BUILD/packet_out.log"

# PROBES
# Each breaks one rule on purpose; the run must stop on the named assertion.
probe() {
  "$BUILD/$1/sim" +verilator+seed+$SEED +$2 > "$BUILD/$2.log" 2>&1 || true
  if grep -q "Assertion failed.*$3" "$BUILD/$2.log"; then
    echo "probe $2: assertion fired as it should"
  else
    echo "probe $2: assertion did not fire"
    exit 1
  fi
}
probe packet_in probe_rx_overflow "packet-in FIFO overflow"
probe packet_out probe_short_gap "record beat moved without a grant"
probe packet_out probe_overflow "measurement FIFO overflow"
probe packet_out probe_frame_gap "packet-out frame longer than a packet"
echo "unit packet: all passed"
