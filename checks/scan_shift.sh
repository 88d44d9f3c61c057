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

# Stitched chains
# Each chain is traced from its scan output back through flops, lockup latches and buffers, and
# a partition instance at the top counts with all of its own flops. The order file lists every
# chain in shift order with the clock tree cells in front of each flop, to find a failing pair.
python3 "$root/checks/scan_chains.py" --top $level --order "$out_dir/$level.order" \
    --cells "$cells/sg13g2_stdcell.v" \
    --cells "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" --cells "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$@" > "$out_dir/$level.chains" || { cat "$out_dir/$level.chains"; fail "$level chains could not be traced"; }
read -r _ flops plain < <(grep '^flops ' "$out_dir/$level.chains")
[ "$flops" -gt 0 ] || fail "no scan flops in $*"
longest=$(awk '$1 == "chain" && $3 > max { max = $3 } END { print max + 0 }' "$out_dir/$level.chains")
[ "$longest" -gt 0 ] || longest=$flops

# 64 cycles past the longest chain compare the pattern.
cycles=${SCAN_CYCLES:-$((longest + 64))}

# Delayed flop outputs
# The kit models have no delays, so a flop whose clock passes a few more tree cells than its
# neighbour's samples the neighbour's new value in the same edge. Flop and latch outputs get a small delay in
# a copy of the kit's models; clock gates keep theirs at zero, since their output is a clock.
q_delay=${SCAN_Q_DELAY:-0.1}
models=$out_dir/models
mkdir -p "$models"
awk -v delay="$q_delay" '
    /^module / { name = $2; storage = 0 }
    /ihp_(dff|latch)/ && name !~ /gcp/ { storage = 1 }
    storage && /^[ \t]*(buf|not)[ \t]*\(Q(_N)?,/ { sub(/\(/, "#(" delay ") (") }
    { print }
' "$cells/sg13g2_stdcell.v" > "$models/sg13g2_stdcell.v"
delayed=$(grep -cE '^\s*(buf|not) #\(' "$models/sg13g2_stdcell.v")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in $cells/sg13g2_stdcell.v"

# The SRAM models take their functional view.
log=$out_dir/$level.compile.log
if ! iverilog -g2012 -DFUNCTIONAL -o "$out_dir/$level.vvp" -s $bench \
        "$cells/sg13g2_udp.v" "$models/sg13g2_stdcell.v" \
        "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$@" "$root/checks/$bench.sv" > "$log" 2>&1; then
    grep -i "error" "$log" | head -10
    fail "$level netlist did not compile"
fi

vvp -n "$out_dir/$level.vvp" +cycles=$cycles +log="$out_dir/$level.shift" > "$out_dir/$level.log" 2>&1
grep -q "^SHIFTED $cycles cycles" "$out_dir/$level.log" || { tail -5 "$out_dir/$level.log"; fail "$level simulation ended early"; }

# Shifted against stitched lengths
# Chain c shifts L flops when its output repeats its input of L cycles before from cycle L on.
python3 - "$out_dir/$level.shift" "$out_dir/$level.chains" $chains $level $q_delay <<'EOF'
import sys

path, chains_path, chains, level, q_delay = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5]
stitched = {}
for line in open(chains_path):
    fields = line.split(maxsplit=4)
    if fields[0] == "flops":
        flops, plain = int(fields[1]), int(fields[2])
    elif fields[0] == "unique":
        unique = int(fields[1])
    elif fields[0] == "chain":
        stitched[int(fields[1])] = (int(fields[2]), int(fields[3]), fields[4].strip())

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
faults = []
shifted = 0
for chain in range(chains):
    sent = [row[chain] for row in inputs]
    seen = [row[chain] for row in outputs]
    found = None
    for length in range(1, len(sent) - compare + 1):
        if all(seen[k] == sent[k - length] for k in range(length, len(sent))):
            found = length
            break
    length, latches, end = stitched.get(chain, (0, 0, "not traced"))
    note = f", {latches} lockup latch" + ("es" if latches != 1 else "") if latches else ""
    measured = f"{found} flops shifted" if found else "no shift seen"
    if end != "whole":
        print(f"{level} chain {chain}: {measured}, stitched chain {end}")
        faults.append(f"chain {chain} {end}")
    else:
        print(f"{level} chain {chain}: {measured}, {length} stitched{note}")
        if found != length:
            faults.append(f"chain {chain} {found or 0} of {length}")
    shifted += found or 0

lengths = sum(length for length, _, _ in stitched.values())
def flops_text(count):
    return f"{count} scan flop" + ("s" if count != 1 else "")

if unique != flops:
    faults.append(f"{flops_text(flops - unique)} on no chain")
if lengths != unique:
    faults.append(f"{flops_text(lengths - unique)} on two chains")

figure = f"{level} chains={chains} flops_shifted={shifted} of {flops} scan flops"
if plain:
    figure += f", {plain} flops without scan"
figure += f", outputs delayed {q_delay} ns"
if faults:
    print(f"CHECK scan_shift FAIL {figure}: " + ", ".join(faults))
    sys.exit(1)
print(f"CHECK scan_shift PASS {figure}, every chain as stitched")
EOF
