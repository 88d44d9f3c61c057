#!/bin/bash
# Partition byte rate with a run of beats after each codeword end, at least 1000 bytes per kcycle
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
out_dir=${CHECK_OUT:-$root/build/checks/burst_rate}
design=$root/designs/fec_part.json
bench=$root/tb/fec_part_tb.sv
cases="p_burst16_r2 p_burst8_r6"
limit=1000
seconds=300
mkdir -p "$out_dir"

fail() {
    echo "CHECK burst_rate FAIL $1"
    exit 1
}

# Tools and inputs
for tool in verilator python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed, not run"
done
[ -f "$design" ] || fail "$design does not exist, not run"
[ -f "$bench" ] || fail "$bench does not exist, not run"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set, not run"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing kit model $model, not run"
done
for name in $cases; do
    [ -f "$root/tests/cases/$name/count.hex" ] || fail "case $name does not exist, not run"
done

# The partition's own file list and clock, with rtl/ taken from RTL_DIR
sources=()
while read -r file; do
    source=$rtl_dir/${file#rtl/}
    [ -f "$source" ] || fail "$source does not exist, not run"
    sources+=("$source")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#sources[@]} -gt 0 ] || fail "$design lists no files, not run"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Built as sign-off builds the partition bench. The C++ is not optimized, because the bench's
# evaluation function alone is a 10 MB file that takes minutes at -Os, and the run is short.
log=$out_dir/compile.log
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
        --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS OPT_FAST=-O0 \
        --top-module fec_part_tb -Mdir "$out_dir/obj" -o bench \
        -I"$root/tb" -I"$rtl_dir" -I"$root" "${models[@]}" "${sources[@]}" "$bench" > "$log" 2>&1; then
    grep "%Error" "$log" | head -10
    fail "the bench did not compile, not run"
fi

# The bench reads its cases from tests/cases, so it runs from the root.
run_log=$out_dir/bench.log
(cd "$root" && timeout $seconds "$out_dir/obj/bench" +verilator+seed+1 +test=bursts +case=p_burst16_r2 \
    +period_ns="$period") > "$run_log" 2>&1
code=$?
[ $code -ne 124 ] || fail "the simulation timed out after $seconds s"
[ $code -eq 0 ] || { tail -5 "$run_log"; fail "the simulation crashed (exit $code)"; }
grep "^rate " "$run_log"

# Rates against the limit
status=0
worst=
figures=()
for name in $cases; do
    rate=$(sed -n "s/^rate $name: \([0-9][0-9]*\) bytes per kcycle$/\1/p" "$run_log" | tail -1)
    if [ -z "$rate" ]; then
        figures+=("$name no rate line")
        status=1
        continue
    fi
    figures+=("$name $rate")
    [ "$rate" -ge $limit ] || status=1
    [ -n "$worst" ] && [ "$worst" -le "$rate" ] || worst=$rate
done
summary="burst_rate=${worst:-none} ($(IFS=,; echo "${figures[*]}" | sed 's/,/, /g'))"

# Any other bench error fails too, and so does a run that never reached its verdict.
other=$(grep "^BENCH FAIL" "$run_log" | grep -v "below one byte per cycle" | grep -v "^BENCH FAIL [0-9]* errors$" | head -1)
if [ -n "$other" ]; then
    summary="$summary, ${other#BENCH FAIL }"
    status=1
elif ! grep -q "^BENCH \(PASS\|FAIL\)" "$run_log"; then
    summary="$summary, the bench ended without a verdict"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "CHECK burst_rate PASS $summary"
else
    echo "CHECK burst_rate FAIL $summary"
fi
exit $status
