#!/bin/bash
# ----------------------------------------------------------------------------
# gate_mbist.sh : memory BIST on the final netlists of both levels
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build}
top_build=${TOP_BUILD:-$build/lsf_top}
top_design=${TOP_DESIGN:-design.json}
gatesim=${GATESIM_DIR:-$build/gatesim}
run=${NETLIST_SIM_RUN:-tools/hooks/netlist_sim.sh}
export THREADS=${THREADS:-3}

# With --fault one bank holds a stuck cell, and the script passes when BIST
# flags that bank and no other.
fault=0
case ${1:-} in
    "") ;;
    --fault) fault=1 ;;
    *) echo "usage: $0 [--fault]"; exit 2 ;;
esac

out=$gatesim/gate_mbist
[ $fault -eq 1 ] && out=$gatesim/gate_mbist_fault
rm -rf "$out"
mkdir -p "$out"

top_netlist=$top_build/6_final.v
part_netlist=$build/lsf_part/6_final.v
for netlist in "$top_netlist" "$part_netlist"; do
    if [ ! -s "$netlist" ]; then
        echo "missing $netlist"
        echo "GATE MBIST FAIL (cannot run)"
        exit 2
    fi
done

# The bench's own BIST run, with its plusargs as the sign-off runs it
plusargs=$(python3 -c 'import json, sys; print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.startswith("+test=mbist")))' "$top_design") || {
    echo "no +test=mbist run in $top_design"
    echo "GATE MBIST FAIL (cannot run)"
    exit 2
}

# Values of a run without faults, from the specification's memory BIST section
part_signature=0x3f6ff118
table_signature=0x91de3d48
march_passes=5

# ---------------------------------------------------------------- file lists
monitors=(tb/gate/sram_bist_pkg.sv tb/gate/sram_bist_monitor.sv tb/gate/sram_bist_bind.sv)
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$top_design")
if [ ${#bench[@]} -eq 0 ]; then
    echo "no bench files in $top_design"
    echo "GATE MBIST FAIL (cannot run)"
    exit 2
fi

# Both levels' final netlists assembled
printf '%s\n' "$top_netlist" "$part_netlist" "${monitors[@]}" "${bench[@]}" > "$out/netlists.f"

# The partition's final netlist in the top's RTL
python3 -c 'import json, os, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if os.path.basename(f) != "lsf_part.sv"))' \
    "$top_design" > "$out/partition.f"
printf '%s\n' "$part_netlist" "${monitors[@]}" "${bench[@]}" >> "$out/partition.f"

# A stuck cell in bank 1 of partition 2, fail bit 7
fault_args=()
if [ $fault -eq 1 ]; then
    { echo tb/fault/RM_IHPSG13_1P_512x64_c2_bm_bist.sv; cat "$out/netlists.f"; } > "$out/fault.f"
    fault_args=('+fault_instance=u_part2,g_bank[1]' +fault_address=171 +fault_bit=37 +fault_value=1)
fi

# ---------------------------------------------------------------- checks of one log
check_log() {
    local log=$1 expect_fail=$2
    local verdict runs status=0

    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    runs=$(sed -n 's/^SUMMARY .* \([0-9][0-9]*\) BIST runs.*/\1/p' "$log")
    if [ -z "$verdict" ] || [ -z "$runs" ]; then
        echo "  no bench verdict, see $log"
        return 2
    fi
    echo "  bench: $verdict, $runs BIST runs"

    # Fail flags and signatures of every run, as read through the test access port
    local flags signatures expected_flags="0x0000"
    [ "$expect_fail" = 1 ] && expected_flags="0x0080"
    flags=$(sed -n 's/^INFO .*memory BIST done.* fail \(0x[0-9a-f]*\)$/\1/p' "$log" | sort -u | paste -sd ' ')
    echo "  fail flags: ${flags:-none read} (expected $expected_flags)"
    if [ "$flags" != "$expected_flags" ]; then
        status=1
    fi
    signatures=$(sed -n 's/^INFO .*: signatures \(.*\)$/\1/p' "$log" | sort -u)
    echo "  signatures: ${signatures:-none read}"
    if [ "$(sed -n '/^INFO .*: signatures /p' "$log" | wc -l)" -ne "$runs" ]; then
        status=1
    fi
    if [ "$expect_fail" = 1 ]; then
        if ! tr -d ',' <<< "$signatures" | awk -v p="$part_signature" -v t="$table_signature" '
                $1 != p || $2 != p || $3 == p || $4 != p || $6 != t { exit 1 }'; then
            echo "  signatures should differ from $part_signature in partition 2 alone"
            status=1
        fi
    elif [ "$signatures" != "$part_signature $part_signature $part_signature $part_signature, tables $table_signature" ]; then
        echo "  signatures should read $part_signature in every partition and $table_signature for the tables"
        status=1
    fi

    # BIST port activity of every macro: one March C- pass writes and reads
    # each word five times.
    local activity
    activity=$(grep '^SRAM-BIST ' "$log" | awk -v runs="$runs" -v passes="$march_passes" '
        {
            path = $2; words = $4; writes = $6; reads = $8; written = $10; read = $12; unknown = $14
            most = ($16 > most) ? $16 : most
            expected = passes * words * runs
            ok = (writes == expected && reads == expected && written == words && read == words && unknown == 0)
            if (words == 512) banks++
            if (words == 256) tables++
            if (!ok) {
                bad++
                printf "  %s: %d writes and %d reads of %d, %d and %d of %d words, %d unknown\n",
                       path, writes, reads, expected, written, read, words, unknown
            }
            seen[path] = 1
        }
        END {
            count = 0
            for (p in seen) count++
            printf "  SRAM macros seen: %d (%d banks, %d tables), %d short of a full March C-, at most %d in BIST at once\n",
                   count, banks, tables, bad, most
            exit !(count == 16 && banks == 12 && tables == 4 && bad == 0 && most <= 8)
        }')
    [ $? -eq 0 ] || status=1
    echo "$activity"

    if [ "$expect_fail" = 0 ] && [ "$verdict" != "BENCH PASS" ]; then
        status=1
    fi
    if [ "$expect_fail" = 1 ] && [ "$verdict" = "BENCH PASS" ]; then
        status=1
    fi
    return $status
}

# ---------------------------------------------------------------- runs
# The exit status is 1 for a failed check and 2 for a run that gave no
# verdict. A clean run must also leave the simulator without an error, since
# the RTL's assertions report through it.
overall=0
simulate() {
    local name=$1 filelist=$2 expect_fail=$3
    shift 3
    local start=$SECONDS status result
    "$run" "$filelist" tb_lsf_top $plusargs "$@" > "$out/$name.log" 2>&1
    status=$?
    echo "$name: simulator exit $status, $((SECONDS - start)) s"
    check_log "$out/$name.log" "$expect_fail"
    result=$?
    if [ $result -eq 0 ] && [ "$expect_fail" = 0 ] && [ $status -ne 0 ]; then
        result=1
    fi
    case $result in
        0) [ "$expect_fail" = 1 ] && echo "$name: fails in the planted bank alone" || echo "$name: pass" ;;
        1) echo "$name: FAIL"; [ $overall -lt 1 ] && overall=1 ;;
        *) echo "$name: FAIL (cannot run)"; overall=2 ;;
    esac
}

if [ $fault -eq 1 ]; then
    simulate netlists_fault "$out/fault.f" 1 "${fault_args[@]}"
    if ! grep -q '^planted fault: .*u_part2.*g_bank\[1\]' "$out/netlists_fault.log"; then
        echo "netlists_fault: the faulty bank model was not placed"
        overall=2
    fi
    if [ $overall -eq 0 ]; then
        echo "GATE MBIST FAULT PASS: the stuck cell fails the run, in bank 1 of partition 2 alone"
    else
        echo "GATE MBIST FAULT FAIL"
    fi
else
    simulate netlists "$out/netlists.f" 0
    simulate partition "$out/partition.f" 0
    if [ $overall -eq 0 ]; then
        echo "GATE MBIST PASS"
    else
        echo "GATE MBIST FAIL"
    fi
fi
exit $overall
