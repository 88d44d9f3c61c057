#!/bin/bash
# Scan shift through every chain of a stitched netlist: scan_shift.sh LEVEL NETLIST [MORE_NETLISTS...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out_dir=${CHECK_OUT:-$root/build/checks/scan_shift}

fail() {
    echo "CHECK scan_shift FAIL $1"
    exit 1
}

[ $# -ge 2 ] || fail "usage: scan_shift.sh fec_part|fec_top NETLIST [MORE_NETLISTS...]"
level=$1
shift
case $level in
    fec_part) bench=scan_shift_part_tb; chains=4 ;;
    fec_top) bench=scan_shift_top_tb; chains=20 ;;
    *) fail "unknown level $level" ;;
esac
for netlist in "$@"; do
    [ -f "$netlist" ] || fail "missing $netlist"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out_dir"

# Scan flops in the netlists
flops=$(cat "$@" | grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s')
[ "$flops" -gt 0 ] || fail "no scan flops in $*"
plain=$(cat "$@" | grep -cE '^\s*sg13g2_(dfrbp|dfrbpq)_[0-9]+\s')

# A chain can hold every scan flop at worst, and 64 more cycles compare the pattern.
cycles=${SCAN_CYCLES:-$((flops + 64))}

# The kit models run without timing checks, and a clock gate sees scan_en through its SCE pin.
log=$out_dir/$level.compile.log
if ! iverilog -g2012 -DFUNCTIONAL -o "$out_dir/$level.vvp" -s $bench \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
        "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$@" "$root/checks/$bench.sv" > "$log" 2>&1; then
    grep -i "error" "$log" | head -10
    fail "$level netlist did not compile"
fi

vvp -n "$out_dir/$level.vvp" +cycles=$cycles +log="$out_dir/$level.shift" > "$out_dir/$level.log" 2>&1
grep -q "^SHIFTED $cycles cycles" "$out_dir/$level.log" || { tail -5 "$out_dir/$level.log"; fail "$level simulation ended early"; }

# Chain lengths
# Chain c is good when, from some length L on, its output repeats its input of L cycles before.
python3 - "$out_dir/$level.shift" $chains $flops $plain $level <<'EOF'
import sys

path, chains, flops, plain, level = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
inputs, outputs = [], []
for number, line in enumerate(open(path), 1):
    fields = line.split()
    if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
        print(f"CHECK scan_shift FAIL {level}: unreadable line {number} of {path}")
        sys.exit(1)
    # Bit c of the bench's vectors is the last character.
    inputs.append(fields[0][::-1])
    outputs.append(fields[1][::-1])

compare = 64
lengths = []
for chain in range(chains):
    sent = [row[chain] for row in inputs]
    seen = [row[chain] for row in outputs]
    found = None
    for length in range(1, len(sent) - compare + 1):
        if all(seen[k] == sent[k - length] for k in range(length, len(sent))):
            found = length
            break
    lengths.append(found)
    print(f"{level} chain {chain}: " + (f"{found} flops" if found else "no shift seen"))

broken = [chain for chain, length in enumerate(lengths) if length is None]
total = sum(length for length in lengths if length)
figure = f"{level} chains={chains} broken={len(broken)} flops_shifted={total} of {flops} scan flops"
if plain:
    figure += f", {plain} flops without scan"
if broken or total != flops:
    print(f"CHECK scan_shift FAIL {figure}")
    sys.exit(1)
print(f"CHECK scan_shift PASS {figure}")
EOF
