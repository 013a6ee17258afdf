#!/bin/bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh : four-state reset check of RTL and final netlists
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build}
top_build=${TOP_BUILD:-$build/lsf_top}
top_design=${TOP_DESIGN:-design.json}
gatesim=${GATESIM_DIR:-$build/gatesim}
rtl_run=${SIM_RUN:-tools/hooks/sim.sh}
netlist_run=${NETLIST_SIM_RUN:-tools/hooks/netlist_sim.sh}
export THREADS=${THREADS:-3}

# With --break the top's out_valid flop loses its reset in a copy of the
# netlist, and the script passes when the check fails on that copy.
broken=0
case ${1:-} in
    "") ;;
    --break) broken=1 ;;
    *) echo "usage: $0 [--break]"; exit 2 ;;
esac

out=$gatesim/reset_xcheck
[ $broken -eq 1 ] && out=$gatesim/reset_xcheck_broken
rm -rf "$out"
mkdir -p "$out"

top_netlist=$top_build/6_final.v
part_netlist=$build/lsf_part/6_final.v
for netlist in "$top_netlist" "$part_netlist"; do
    if [ ! -s "$netlist" ]; then
        echo "missing $netlist"
        echo "RESET-X CHECK FAIL (cannot run)"
        exit 2
    fi
done

rtl_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# ---------------------------------------------------------------- broken copy
# The reset pin of the flop is tied high, so the flop keeps its unknown start.
if [ $broken -eq 1 ]; then
    flop='\u_link_tx.out_valid$'
    awk -v flop="$flop" '
        $1 ~ /^sg13g2_/ && index($0, " " flop) { inside = 1 }
        inside && /\.RESET_B\(/ { edits += sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)") }
        inside && /;/ { inside = 0 }
        { print }
        END { exit edits != 1 }' "$top_netlist" > "$out/lsf_top_broken.v"
    if [ $? -ne 0 ]; then
        echo "no single flop ${flop}* with a reset pin in $top_netlist"
        echo "RESET-X CHECK FAIL (cannot run)"
        exit 2
    fi
    echo "broken copy: reset of ${flop}* tied high in $out/lsf_top_broken.v"
    top_netlist=$out/lsf_top_broken.v
fi

# ---------------------------------------------------------------- file lists
{ rtl_files "$top_design"; echo tb/gate/reset_x_pkg.sv; echo tb/gate/tb_reset_x.sv; } > "$out/rtl_top.f"
{ rtl_files designs/lsf_part.json; echo tb/gate/reset_x_pkg.sv; echo tb/gate/tb_reset_x_part.sv; } > "$out/rtl_part.f"
printf '%s\n' "$top_netlist" "$part_netlist" tb/gate/reset_x_pkg.sv tb/gate/tb_reset_x.sv > "$out/netlist_top.f"
printf '%s\n' "$part_netlist" tb/gate/reset_x_pkg.sv tb/gate/tb_reset_x_part.sv > "$out/netlist_part.f"

# ---------------------------------------------------------------- runs
# The exit status is 1 for a failed check and 2 for a run that gave no
# verdict.
overall=0
simulate() {
    local name=$1 hook=$2 bench=$3
    local start=$SECONDS status verdict
    "$hook" "$out/$name.f" "$bench" > "$out/$name.log" 2>&1
    status=$?
    verdict=$(grep -E '^RESET-X (PASS|FAIL)' "$out/$name.log" | tail -n 1)
    echo "== $name: ${verdict:-no verdict}, simulator exit $status, $((SECONDS - start)) s"
    grep -E '^lsf_(top|part) ' "$out/$name.log"
    if [ -z "$verdict" ]; then
        tail -n 5 "$out/$name.log"
        overall=2
    elif [ "$verdict" != "RESET-X PASS" ] || [ $status -ne 0 ]; then
        [ $overall -lt 1 ] && overall=1
    fi
}

if [ $broken -eq 1 ]; then
    simulate netlist_top "$netlist_run" tb_reset_x
    if [ $overall -eq 2 ]; then
        echo "RESET-X CHECK FAIL (cannot run)"
    elif [ $overall -eq 1 ] && grep -q '^lsf_top  *output handshake .* FAIL$' "$out/netlist_top.log"; then
        echo "RESET-X BREAK PASS: the copy without the out_valid reset fails the check"
        overall=0
    else
        echo "RESET-X BREAK FAIL: the copy without the out_valid reset was not caught"
        overall=1
    fi
    exit $overall
fi

simulate rtl_top "$rtl_run" tb_reset_x
simulate rtl_part "$rtl_run" tb_reset_x_part
simulate netlist_top "$netlist_run" tb_reset_x
simulate netlist_part "$netlist_run" tb_reset_x_part
case $overall in
    0) echo "RESET-X CHECK PASS" ;;
    1) echo "RESET-X CHECK FAIL" ;;
    *) echo "RESET-X CHECK FAIL (cannot run)" ;;
esac
exit $overall
