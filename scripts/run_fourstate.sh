#!/usr/bin/env bash
# four-state simulation in Icarus: no control output unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
work=build/fourstate
mkdir -p "$work"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

iverilog -g2012 -DFUNCTIONAL -o "$work/fourstate.vvp" -s fourstate_tb \
    tests/fourstate/fourstate_tb.sv "$rtl_dir"/*.sv \
    "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v
timeout 600 vvp -n "$work/fourstate.vvp" | tee "$work/fourstate.log"
grep -q "^FOURSTATE PASS" "$work/fourstate.log"
