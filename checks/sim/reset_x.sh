#!/bin/sh
# ----------------------------------------------------------------------------
# reset_x.sh             Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------

# Usage: reset_x.sh OUT_DIR [RTL_ROOT]. The RTL files of design.json are
# taken under RTL_ROOT, the checkout by default.

out=$1
root=${2:-.}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
log=$out/reset_x.log
: > "$log"

fail() {
    echo "FAIL reset_x: $*" | tee -a "$log"
    exit 1
}

# Sources
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "no file list in design.json"
sources=""
for file in $files; do
    [ -f "$root/$file" ] || fail "missing $root/$file"
    sources="$sources $root/$file"
done
[ -f "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no kit model in $kit"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"

# Compile. The kit's cell file is a library, so only the clock gate is taken
# from it. Its timing checks are not needed at zero delay.
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
    $sources checks/sim/reset_x_tb.sv checks/sim/asap7_lvt_cells.v checks/sim/fakeram_256x128.v \
    -l "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; fail "compile failed, see $out/compile.log"; }

# Runs, as delay and length of rst_core_n, then of hresetn: both from
# power-up for one cycle, each released well after the other, then a
# one-cycle rst_core_n with hresetn falling after it, released before it,
# and held over it
status=0
for run in "0 1 0 1" "0 40 0 1" "0 1 0 12" "0 1 6 2" "20 1 0 2" "6 1 0 8"; do
    set -- $run
    args="core_reset_delay=$1 core_reset_cycles=$2 fabric_reset_delay=$3 fabric_reset_cycles=$4"
    echo "== $args" | tee -a "$log"
    vvp -n "$out/reset_x.vvp" +core_reset_delay=$1 +core_reset_cycles=$2 \
        +fabric_reset_delay=$3 +fabric_reset_cycles=$4 > "$out/run.log" 2>&1
    grep -E '^(PASS|FAIL|RESULT)' "$out/run.log" | tee -a "$log"
    grep -q "^RESULT .* $args\$" "$out/run.log" || status=1
    grep -q '^RESULT PASS' "$out/run.log" && ! grep -q '^FAIL' "$out/run.log" || status=1
    if grep -qiE 'error|warning' "$out/run.log"; then
        grep -iE 'error|warning' "$out/run.log" | head -5 | tee -a "$log"
        status=1
    fi
    [ "$(grep -c '^PASS' "$out/run.log")" -eq 9 ] || status=1
done

if [ $status -eq 0 ]; then
    echo "RESULT PASS reset_x" | tee -a "$log"
else
    echo "RESULT FAIL reset_x" | tee -a "$log"
fi
exit $status
