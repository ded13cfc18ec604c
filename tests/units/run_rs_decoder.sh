#!/bin/bash
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rs/units}
units=$root/tests/units
mkdir -p "$out"
failures=0

simulate=$root/tools/simulate.sh
if ! "$simulate" --available; then
    echo "FAIL simulator not found"
    exit 1
fi

# FILE LIST
list=$out/unit.f
{
    echo "+incdir+$units"
    echo "$units/tb_rs_decoder.sv"
    ls "$root"/rtl/rs_*.v
    echo "$root/rtl/regfile_128x64_1r1w.v"
    echo "$root/rtl/macros/fakeregfile_128x64.v"
    echo "$root/rtl/fec_clock_gate.v"
    echo "$root/rtl/macros/ICGx1_ASAP7_75t_R.v"
} > "$list"

generate() {
    local name=$1
    shift
    if ! python3 "$units/rs_vectors.py" --out "$out/$name" "$@" > "$out/$name.gen.log" 2>&1; then
        echo "FAIL generator $name"
        failures=$((failures + 1))
    fi
}

# A run passes only with the PASS line and no failure message, and each case
# states whether it must pass or fail.
run() {
    local expect=$1
    local name=$2
    shift 2
    timeout 900 "$simulate" --threads 4 --build-threads 4 -f "$list" --top tb_rs_decoder "$@" > "$out/$name.log" 2>&1
    local status=$?
    local verdict=fail
    if [ $status -eq 0 ] && grep -q "^PASS tb_rs_decoder" "$out/$name.log" && ! grep -q -E "FAIL|ERROR|Error|Assertion" "$out/$name.log"; then
        verdict=pass
    fi
    if [ $verdict = "$expect" ]; then
        echo "ok   $name (expected $expect) $(grep '^RS codewords' "$out/$name.log")"
    else
        echo "FAIL $name (expected $expect, got $verdict)"
        failures=$((failures + 1))
    fi
}

# VECTORS
generate full --seed 2 --codewords 24 --plan mixed,errors15,errors16,edge31,erase30,overflow,burst,clean
generate early --seed 6 --codewords 20 --upstream 239 --plan mixed,burst,edge31,erase30
generate gaps --seed 3 --codewords 16 --gaps --upstream 239 --marker-delay 12 --plan mixed,errors16,overflow,mixed
generate short_marker --seed 7 --codewords 12 --upstream 250 --marker-delay 1 --plan mixed,overflow
generate phase99 --seed 4 --codewords 30 --skip-bits 3856 --plan clean,mixed
generate phase_back --seed 5 --codewords 14 --skip-bits 528 --plan mixed
generate idle --seed 8 --codewords 12 --idle 17 --plan mixed,errors16
generate ends --seed 9 --codewords 8 --plan ends,beyond544,beyond545,mixed
generate lists --seed 10 --codewords 14 --plan collide,collide_bank0,erase_tail,erase_head,beat_errors,last_group,mixed
generate divider --seed 10 --codewords 10 --plan collide,erase_tail,beat_errors,last_group,mixed
generate positions --seed 11 --codewords 36 --plan mixed,erase30,errors15
for delay in 2 3 4 5; do
    generate marker_$delay --seed $((20 + delay)) --codewords 8 --upstream 250 --marker-delay $delay --plan mixed,last_group,erase30
done

# The worst case at the least L of the specification and below it
for latency in 463 462 461; do
    generate tight_$latency --seed 2 --codewords 24 --plan mixed,errors15,errors16,edge31,erase30,overflow,burst,clean --latency $latency
done

# PASSING RUNS
for name in full early gaps short_marker phase99 phase_back idle ends lists divider positions marker_2 marker_3 marker_4 marker_5; do
    run pass $name +vectors="$out/$name"
done
run pass latency_463 -G LATENCY=463 +vectors="$out/tight_463"
run pass reset_traffic +vectors="$out/full" +reset_at=2000 +after="$out/phase_back"
run pass reset_idle +vectors="$out/idle" +reset_at=3500 +after="$out/full"

# FAILING RUNS
run fail latency_462 -G LATENCY=462 +vectors="$out/tight_462"
run fail latency_461 -G LATENCY=461 +vectors="$out/tight_461"

mkdir -p "$out/bad"
cp "$out/full/rs_stimulus.hex" "$out/full/rs_sizes.txt" "$out/bad/"
python3 - "$out/full/rs_expected.hex" "$out/bad/rs_expected.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().split()
index = [k for k, line in enumerate(lines) if line[0] == "1"][40]
lines[index] = "%026x" % (int(lines[index], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY
run fail corrupted_expectation +vectors="$out/bad"
run fail missing_vectors +vectors="$out/none"

echo "failures: $failures"
[ $failures -eq 0 ]
