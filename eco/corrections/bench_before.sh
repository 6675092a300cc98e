#!/bin/sh
# The corrected bench on older RTL: each named run must fail, and its log must show the named failure.
#   bench_before.sh OUT_DIR TB_DIR RTL_LIST "EXTRA_FILES" RUN=PATTERN ...
set -u
out=$1
tb=$2
rtl_list=$3
extra=$4
shift 4

fail() {
    echo "FAIL bench_before $*"
    exit 1
}

test -d "$tb" || fail "no bench folder $tb"
test -f "$rtl_list" || fail "no file list $rtl_list"
rm -rf "$out"
mkdir -p "$out/tb"
cp "$tb"/dba_model_pkg.sv "$tb"/flexen_dba_tb.sv "$out/tb/"

# Bench build
cell_models=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) || fail "no cell models"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --Mdir "$out/obj" --prefix Vbench -o bench --top-module flexen_dba_tb \
    $(printf -- '-v %s ' $cell_models) models/*.sv -f "$rtl_list" $extra \
    "$out/tb/dba_model_pkg.sv" "$out/tb/flexen_dba_tb.sv" > "$out/verilate.log" 2>&1 \
    || { tail -20 "$out/verilate.log"; fail "the bench did not build"; }
make -s -C "$out/obj" -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; fail "the bench did not compile"; }

# Runs
failed=0
for entry in "$@"; do
    run=${entry%%=*}
    pattern=${entry#*=}
    log=$out/$run.log
    timeout 600 "$out/obj/bench" +test=$run > "$log" 2>&1
    status=$?
    if grep -q '^BENCH PASS' "$log" && test $status -eq 0; then
        echo "FAIL $run passes on the older RTL"
        failed=$((failed + 1))
    elif grep -qE "$pattern" "$log"; then
        echo "PASS $run fails on the older RTL: $(grep -m1 -E "$pattern" "$log" | cut -c1-160)"
    else
        echo "FAIL $run fails on the older RTL, but not with '$pattern': $(grep -m1 -E 'ERROR|%Error|BENCH FAIL' "$log" | cut -c1-160)"
        failed=$((failed + 1))
    fi
done
test $failed -eq 0 || fail "$failed of $# runs did not fail as expected"
echo "PASS bench_before $# runs fail on the older RTL, each with its bug"
