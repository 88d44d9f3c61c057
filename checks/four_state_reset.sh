#!/bin/bash
# Control outputs known after the minimum-length resets: four_state_reset.sh [fec_part] [fec_top]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
out_dir=${CHECK_OUT:-$root/build/checks/four_state}
levels=${*:-fec_part fec_top}
mkdir -p "$out_dir"

fail() {
    echo "CHECK four_state_reset FAIL $1"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing kit model $model"
done

total=0
figures=()
status=0
for level in $levels; do
    case $level in
        fec_part) bench=four_state_part_tb ;;
        fec_top) bench=four_state_top_tb ;;
        *) fail "unknown level $level" ;;
    esac

    if [ ! -f "$rtl_dir/$level.sv" ]; then
        echo "$level: $rtl_dir/$level.sv does not exist, not run"
        figures+=("$level not run")
        status=1
        continue
    fi

    # The kit models run without their timing checks, so the SRAM and cell outputs are
    # four-state but never delayed.
    log=$out_dir/$level.compile.log
    if ! iverilog -g2012 -DFUNCTIONAL -o "$out_dir/$level.vvp" -s $bench \
            -y "$rtl_dir" -Y .sv "${models[@]}" "$root/checks/$bench.sv" > "$log" 2>&1; then
        grep -i "error" "$log" | head -10
        figures+=("$level compile failed")
        status=1
        continue
    fi

    vvp -n "$out_dir/$level.vvp" > "$out_dir/$level.log" 2>&1
    grep "^UNKNOWN" "$out_dir/$level.log"
    result=$(grep "^RESULT $level " "$out_dir/$level.log")
    if [ -z "$result" ]; then
        tail -5 "$out_dir/$level.log"
        figures+=("$level simulation ended without a result")
        status=1
        continue
    fi

    read -r _ _ _ before _ unknown _ samples <<< "$result"
    echo "$level: $unknown of $samples samples unknown after release, $before unknown before reset"
    if [ "$before" -eq 0 ]; then
        # A bench that sees no X before reset has not started from an unknown state.
        figures+=("$level started known")
        status=1
        continue
    fi
    [ "$unknown" -eq 0 ] || status=1
    total=$((total + unknown))
    figures+=("$level $unknown")
done

summary="unknown_samples=$total ($(IFS=,; echo "${figures[*]}" | sed 's/,/, /g'))"
if [ $status -eq 0 ]; then
    echo "CHECK four_state_reset PASS $summary"
else
    echo "CHECK four_state_reset FAIL $summary"
fi
exit $status
