#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh : equivalence of a stage's netlist with the RTL
# ----------------------------------------------------------------------------
# Usage: equiv.sh STAGE, with DESIGN, BUILD_DIR, SLOW_LIB, MACRO_LIBS,
# RTL_FILES and INCLUDE_DIR from make.
set -euo pipefail

stage=$1
root=$(pwd)
work=$(realpath "$BUILD_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs="$SLOW_LIB"
for lib in $MACRO_LIBS; do
    case $lib in */lsf_part_*) ;; *) libs="$libs $lib" ;; esac
done

# The partition stays a box at the top, proved at its own level.
boxes=()
files=()
for file in $RTL_FILES; do files+=("$file"); done
if [ "$DESIGN" = lsf_top ]; then
    boxes=(--blackbox lsf_part)
    files+=("$INCLUDE_DIR/lsf_part.sv")
fi

# Scan outputs exist only once the chains are stitched: take them off both sides.
gatesyn ref --top "$DESIGN" $(printf -- '--lib %s ' $libs) "${boxes[@]}" -I "$INCLUDE_DIR" \
    --remove-port scan_out --findings in/findings.txt -o in/ref.v "${files[@]}" > ref.log 2>&1

cat > strip.tcl <<TCL
read_db $(realpath "$BUILD_DIR")/$stage.odb
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$term getName]]} { odb::dbBTerm_destroy \$term }
}
write_verilog $work/in/net.v
TCL
laypnr -exit strip.tcl > strip.log 2>&1

# Synthesis' own record of its steps guides the search.
cp -r "$(realpath "$BUILD_DIR")/hints" in/hints

# Flops with a set are built as cleared flops that hold the complement, which
# the pulse rule can't pair, so that rule is off and glitches go unchecked.
clocks="[clk]"
if [ "$DESIGN" = lsf_top ]; then
    clocks="[clk, tck]"
fi

cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $DESIGN
verilog_design2_top: $DESIGN
liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/hints']
clock: $clocks
constants: {scan_en: 0, test_mode: 0}
control_rule: off
report_json: report.json
log_file: eqcheck.log
threads: ${THREADS:-4}
budget_wall_s: 2400
YAML

set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 3 run.log
echo "equivalence of $DESIGN $stage: exit $status"
exit $status
