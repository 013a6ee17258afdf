#!/bin/bash
# ----------------------------------------------------------------------------
# sim.sh : one simulator run of a bench with the kit's models
# ----------------------------------------------------------------------------
# Usage: sim.sh FILELIST TOP [+PLUSARG ...]
# FILELIST holds one source a line, paths from the repository root.
set -euo pipefail

filelist=$1
top=$2
shift 2

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seed=${SEED:-1}

# Kit models as libraries, so that only the cells and macros in use are read.
exec poppy sim --threads "${THREADS:-4}" --seed "$seed" --timescale 1ns/1ps -DFUNCTIONAL \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    -f "$filelist" --top "$top" "$@"
