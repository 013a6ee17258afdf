#!/bin/bash
# ----------------------------------------------------------------------------
# planted_fault.sh : memory BIST of lsf_top with one stuck SRAM cell
# ----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
run=${SIM_RUN:-tools/hooks/sim.sh}
out=${BUILD:-build}/planted_fault
mkdir -p "$out"

# Design sources, then the faulty macro model in place of the PDK's
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$out/files.f"
printf '%s\n' tb/fault/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/fault/tb_lsf_planted_fault.sv >> "$out/files.f"

# A clean run first, so that a BIST that flags every memory cannot pass.
# Bank 1 of partition 2 then holds the stuck cell, fail bit 7.
status=0
"$run" "$out/files.f" tb_lsf_planted_fault +expect_fail=0000 > "$out/clean.log" 2>&1 || true
"$run" "$out/files.f" tb_lsf_planted_fault '+fault_instance=u_part2,g_bank[1]' \
    +fault_address=171 +fault_bit=37 +fault_value=1 +expect_fail=0080 > "$out/stuck.log" 2>&1 || true

for log in "$out/clean.log" "$out/stuck.log"; do
    verdict=$(tail -n 1 "$log")
    echo "$(basename "$log" .log): $verdict"
    if [ "$verdict" != "FAULT PASS" ] || grep -q "ERROR" "$log"; then
        status=1
    fi
done
exit $status
