#!/bin/bash
# Bank read and bypass latency of fec_top without contention, at most 5 cycles
#
# The harness reads two registers by hierarchical name, and both can be set by environment:
# REQUEST_VALID (default dut.u_addr_gen.rq_valid, the edge 0 request register) and
# PART_INPUT_VALID (default dut.u_part0.u_dl_fifo.in_valid_q, the partition input register).
# The bank beats must also show SRAM reads on the read_q command registers of u_bank0..11.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
out_dir=${CHECK_OUT:-$root/build/checks/bank_read_latency}
limit=5
mkdir -p "$out_dir"

fail() {
    echo "CHECK bank_read_latency FAIL $1"
    exit 1
}

[ -f "$rtl_dir/fec_top.sv" ] || fail "$rtl_dir/fec_top.sv does not exist, not run"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

defines=()
[ -n "${REQUEST_VALID:-}" ] && defines+=("+define+REQUEST_VALID=$REQUEST_VALID")
[ -n "${PART_INPUT_VALID:-}" ] && defines+=("+define+PART_INPUT_VALID=$PART_INPUT_VALID")

# Icarus cannot read every construct of the deinterleaver, so Verilator builds the harness.
log=$out_dir/compile.log
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -DFUNCTIONAL "${defines[@]}" --top-module bank_read_latency_tb -Mdir "$out_dir/obj" -o bench \
        -y "$rtl_dir" +libext+.sv "$root/checks/cell_models.sv" \
        "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$root/checks/bank_read_latency_tb.sv" > "$log" 2>&1; then
    grep "%Error" "$log" | head -10
    fail "the harness did not compile"
fi

"$out_dir/obj/bench" > "$out_dir/bench.log" 2>&1
grep -E "^LATENCY (bank|bypass)" "$out_dir/bench.log" | sort | uniq -c
result=$(grep "^RESULT " "$out_dir/bench.log")
[ -n "$result" ] || { tail -5 "$out_dir/bench.log"; fail "the simulation ended without a result"; }
read -r _ _ worst _ missing _ bank_reads <<< "$result"

bank=$(grep -c "^LATENCY bank" "$out_dir/bench.log")
bypass=$(grep -c "^LATENCY bypass" "$out_dir/bench.log")
figure="bank_read_cycles=$worst ($bank bank beats with $bank_reads SRAM reads, $bypass bypass beats, $missing without arrival)"
if [ "$bank" -eq 0 ] || [ "$bank_reads" -eq 0 ] || [ "$bypass" -eq 0 ] || [ "$missing" -ne 0 ] || [ "$worst" -gt $limit ]; then
    echo "CHECK bank_read_latency FAIL $figure"
    exit 1
fi
echo "CHECK bank_read_latency PASS $figure"
