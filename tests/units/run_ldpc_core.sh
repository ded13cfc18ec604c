#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/core}
mkdir -p "$out"
units=$root/tests/units
rtl=$root/rtl
failures=0

simulate=$root/tools/simulate.sh
if ! "$simulate" --available; then
    echo "FAIL simulator not found"
    exit 1
fi

printf '%s\n' "+incdir+$units" "$units/tb_ldpc_core.sv" "$rtl"/ldpc_*.v "$rtl/sram_64x256_sp.v" \
    "$rtl/fec_clock_gate.v" "$rtl/macros/fakeram7_64x256.v" "$rtl/macros/ICGx1_ASAP7_75t_R.v" > "$out/core.f"
printf '%s\n' "+incdir+$units" "$units/tb_ldpc_lane.sv" "$rtl/ldpc_lane.v" "$rtl/ldpc_rotator.v" > "$out/lane.f"

# The verdict needs the PASS line, no FAIL or ERROR line and a clean exit.
check() {
    local want=$1 name=$2 top=tb_ldpc_core list=$out/core.f
    shift 2
    if [ "$name" != "${name#lane}" ]; then
        top=tb_ldpc_lane
        list=$out/lane.f
    fi
    local log=$out/$name.log got=fail
    timeout 900 "$simulate" --threads 4 --build-threads 4 -f "$list" --top $top "$@" > "$log" 2>&1
    if [ $? -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -q -E "FAIL|ERROR" "$log"; then
        got=pass
    fi
    if [ "$got" != "$want" ]; then
        echo "FAIL $name (expected $want, got $got, see $log)"
        failures=$((failures + 1))
    else
        echo "ok   $name (expected $want) $(grep -m1 -E '^(CORES|cases)' "$log")"
    fi
}

# VECTORS AND RUNS
check pass lane
for cores in 3 4 5 6; do
    for pattern in full gaps random; do
        vectors=$out/c${cores}_$pattern
        if ! python3 "$units/core_vectors.py" --cores $cores --rounds 48 --seed $cores --pattern $pattern --out "$vectors" \
            > "$out/c${cores}_$pattern.vectors.log" 2>&1; then
            echo "FAIL vectors c${cores}_$pattern (see $out/c${cores}_$pattern.vectors.log)"
            failures=$((failures + 1))
            continue
        fi
        echo "     c${cores}_$pattern vectors: $(cat "$out/c${cores}_$pattern.vectors.log")"
        check pass c${cores}_$pattern -G CORES=$cores --seed $cores +vectors="$vectors"
    done
    check pass c${cores}_offset0 -G CORES=$cores +vectors="$out/c${cores}_gaps" +offset=0
    check pass c${cores}_reset -G CORES=$cores +vectors="$out/c${cores}_full" +reset_round=20 +offset=41
done

# RUNS ON BROKEN INPUTS
# A copy of the c6_random vectors with one bit of one line flipped in FILE
broken() {
    local name=$1 file=$2 line=$3 bit=$4
    mkdir -p "$out/$name"
    cp "$out"/c6_random/core_*.* "$out/$name/"
    python3 -c '
import sys
path, line, bit = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
lines = open(path).read().split()
lines[line] = "%0*x" % (len(lines[line]), int(lines[line], 16) ^ (1 << bit))
open(path, "w").write("\n".join(lines) + "\n")
' "$out/$name/$file" $line $bit
}

broken bad_expectation core_expected.hex 150 47
check fail bad_expectation -G CORES=6 +vectors="$out/bad_expectation"
broken bad_record core_records.hex 40 8
check fail bad_record -G CORES=6 +vectors="$out/bad_record"
check fail no_vectors -G CORES=6 +vectors="$out/missing"
check fail lane_wrong_slot +old_slot=1
check fail wrong_cores -G CORES=5 +vectors="$out/c6_full"

# The c6_full vectors with the Q limit of the vector script lowered to 30
if python3 "$units/core_vectors.py" --cores 6 --rounds 48 --seed 6 --pattern full --q-limit 30 --out "$out/q_limit" \
    > "$out/q_limit.log" 2>&1; then
    echo "FAIL q_limit (expected fail, got pass, see $out/q_limit.log)"
    failures=$((failures + 1))
elif grep -q "above the core's limit" "$out/q_limit.log"; then
    echo "ok   q_limit (expected fail) $(cat "$out/q_limit.log")"
else
    echo "FAIL q_limit (failed without the limit message, see $out/q_limit.log)"
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "FAIL $failures core runs"
    exit 1
fi
echo "PASS core runs"
