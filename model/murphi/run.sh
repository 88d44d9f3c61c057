#!/bin/sh
# Build and check the Murphi models; exit status 1 on any failure.
set -u

here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$top/build/murphi}
threads=${MURPHI_THREADS:-2}
mkdir -p "$out"
failures=0

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur not installed (apt package rumur)"
  exit 1
fi

# check NAME MODEL EXPECT SED: EXPECT is pass, or the text of the error that must be reported
check() {
  name=$1
  model=$2
  expect=$3
  edit=$4
  case $name in
    ${MURPHI_ONLY:-*}) ;;
    *) return ;;
  esac
  sed "$edit" "$here/$model" > "$out/$name.m"
  if ! rumur --threads "$threads" --value-type int32_t "$out/$name.m" -o "$out/$name.c" > "$out/$name.gen.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name does not build (see $out/$name.gen.log)"
    failures=$((failures + 1))
    return
  fi
  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name ran past five minutes"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "pass $name: $states states, $seconds s"
    else
      echo "FAIL $name: $(grep -m1 -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
      failures=$((failures + 1))
    fi
  else
    if grep -q "$expect" "$out/$name.log"; then
      echo "pass $name fails as it must: $expect"
    else
      echo "FAIL $name was not caught (expected: $expect)"
      failures=$((failures + 1))
    fi
  fi
}

# bank pipeline: I D DINV BASE PERIOD
for setting in "3 2 2 0 24" "2 3 1 1 24" "5 2 3 0 30" "3 4 1 2 24" "4 3 3 1 24" "5 3 2 2 30" "7 2 4 0 28"; do
  set -- $setting
  edit="s/^  I_: .*/  I_: $1;/; s/^  D_: .*/  D_: $2;/; s/^  DINV_: .*/  DINV_: $3;/; s/^  BASE_: .*/  BASE_: $4;/; s/^  PERIOD: .*/  PERIOD: $5;/"
  check "bank_pipe_i$1_d$2" bank_pipe.m pass "$edit"
done

# bank pipeline rule variants that must be caught
check bank_pipe_no_beat_forwarding bank_pipe.m "forwarded twice" "s/^  MUTANT: .*/  MUTANT: 1;/"
check bank_pipe_no_queue_forwarding bank_pipe.m "no live byte" "s/^  MUTANT: .*/  MUTANT: 2;/"
check bank_pipe_no_coalescing bank_pipe.m "forwarded twice" "s/^  MUTANT: .*/  MUTANT: 3;/"
check bank_pipe_short_bypass bank_pipe.m "overrun" "s/^  MUTANT: .*/  MUTANT: 4;/"
check bank_pipe_no_room_check bank_pipe.m "queue overflow" "s/^  MUTANT: .*/  MUTANT: 6;/"

# depth change, growing and shrinking
check depth_change_d2_d4 depth_change.m pass "s/^  OLD_D: .*/  OLD_D: 2;/; s/^  NEW_D: .*/  NEW_D: 4;/"
check depth_change_d4_d2 depth_change.m pass "s/^  OLD_D: .*/  OLD_D: 4;/; s/^  NEW_D: .*/  NEW_D: 2;/"

# depth change variants that must be caught
check depth_change_reset_clears_toggles depth_change.m "access without a transfer\\|access with cleared mailbox" "s/^  HANDSHAKE: .*/  HANDSHAKE: 0;/"
check depth_change_no_drain_fill depth_change.m "lands on a byte not yet read\\|old byte left\\|wrong byte" "s/^  MUTANT: .*/  MUTANT: 1;/"
check depth_change_arm_without_cfg depth_change.m "undefined value in cfg_d" "s/^  MUTANT: .*/  MUTANT: 3;/"
check depth_change_credit_leak depth_change.m "credits conserved" "s/^  OLD_D: .*/  OLD_D: 4;/; s/^  NEW_D: .*/  NEW_D: 2;/; s/^  MUTANT: .*/  MUTANT: 2;/"

# ring node handshake, at the real clock ratio and at 2 to 12 core edges per ring cycle
check ring_handshake ring_handshake.m pass ""
check ring_handshake_ratio_2_12 ring_handshake.m pass "s/^  CORE_MIN: .*/  CORE_MIN: 2;/; s/^  CORE_MAX: .*/  CORE_MAX: 12;/"

# ring node variants that must be caught
check ring_handshake_no_request_stage ring_handshake.m "transfer applied twice" "s/^  MUTANT: .*/  MUTANT: 1;/"
check ring_handshake_no_acknowledge_stage ring_handshake.m "acknowledge of a transfer never applied" "s/^  MUTANT: .*/  MUTANT: 2;/"
check ring_handshake_no_ready_hold ring_handshake.m "cut taken for the wrong kind" "s/^  MUTANT: .*/  MUTANT: 3;/"
check ring_handshake_short_core_reset ring_handshake.m "transfer applied after a core reset" "s/^  CORE_RESET_MIN: .*/  CORE_RESET_MIN: 3;/"

if [ "$failures" -ne 0 ]; then
  echo "murphi: $failures failure(s)"
  exit 1
fi
echo "murphi: all checks passed"
