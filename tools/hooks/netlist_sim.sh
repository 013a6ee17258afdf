#!/bin/bash
# ----------------------------------------------------------------------------
# netlist_sim.sh : one simulator run of a bench on netlists
# ----------------------------------------------------------------------------
# Usage: netlist_sim.sh FILELIST TOP [+PLUSARG ...]
# FILELIST holds one source a line, paths from the repository root.
set -euo pipefail

filelist=$1
top=$2
shift 2

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}

# Four states throughout, so every flop and memory starts unknown. The cells'
# specify blocks are left out, because the netlists run without delays and
# their timing checks would only judge the order of events in one time step.
exec poppy sim --threads "${THREADS:-4}" --seed "$seed" --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -f "$filelist" --top "$top" "$@"
