#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units}
mkdir -p "$out"
units=$root/tests/units
rtl=$root/rtl
failures=0

simulate=$root/tools/simulate.sh
if ! "$simulate" --available; then
    echo "FAIL simulator not found"
    exit 1
fi

# FILE LISTS
printf '%s\n' "+incdir+$units" "$units/tb_fec_deinterleaver.sv" "$rtl/fec_deinterleaver.v" "$rtl/sram_64x256_sp.v" \
    "$rtl/fec_sync2.v" "$rtl/fec_clock_gate.v" "$rtl/macros/fakeram7_64x256.v" \
    "$rtl/macros/ICGx1_ASAP7_75t_R.v" > "$out/deinterleaver.f"
printf '%s\n' "+incdir+$units" "$units/tb_fec_crossbar.sv" "$rtl/fec_crossbar.v" "$rtl/fec_clock_gate.v" \
    "$rtl/macros/ICGx1_ASAP7_75t_R.v" > "$out/crossbar.f"
printf '%s\n' "+incdir+$units" "$units/tb_deal_chain.sv" "$rtl/fec_deinterleaver.v" "$rtl/fec_crossbar.v" \
    "$rtl/sram_64x256_sp.v" "$rtl/fec_clock_gate.v" "$rtl/macros/fakeram7_64x256.v" \
    "$rtl/macros/ICGx1_ASAP7_75t_R.v" > "$out/chain.f"
printf '%s\n' "+incdir+$units" "$units/tb_erasure_marker.sv" "$rtl/erasure_marker.v" "$rtl/fec_clock_gate.v" \
    "$rtl/macros/ICGx1_ASAP7_75t_R.v" > "$out/marker.f"

# A run passes only with its PASS line and without any FAIL or ERROR line,
# so a crash, a missing file or a fired assertion fails it.
run() {
    local expect=$1 name=$2 top=$3
    shift 3
    local log=$out/$name.log
    timeout 600 "$simulate" --threads 4 --build-threads 4 --top "$top" "$@" > "$log" 2>&1
    local status=$?
    local verdict=fail
    if [ $status -eq 0 ] && grep -q "^PASS $top" "$log" && ! grep -q -E "FAIL|ERROR" "$log"; then
        verdict=pass
    fi
    if [ "$verdict" = "$expect" ]; then
        echo "ok   $name (expected $expect)"
    else
        echo "FAIL $name (expected $expect, got $verdict, see $log)"
        failures=$((failures + 1))
    fi
}

# MARKER VECTORS
for seed in 1 2; do
    if ! python3 "$units/marker_vectors.py" --seed $seed --codewords 600 --out "$out/marker_$seed" > "$out/marker_vectors_$seed.log" 2>&1; then
        echo "FAIL marker vectors, seed $seed"
        failures=$((failures + 1))
    fi
done

# A corrupted expectation must be caught
mkdir -p "$out/marker_bad"
cp "$out/marker_1/marker_stimulus.hex" "$out/marker_1/marker_sizes.txt" "$out/marker_bad/"
python3 -c '
import sys
lines = open(sys.argv[1]).read().split()
lines[100] = "%012x" % (int(lines[100], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$out/marker_1/marker_expected.hex" "$out/marker_bad/marker_expected.hex"

# RUNS
for seed in 1 2 3 4; do
    run pass deinterleaver_$seed tb_fec_deinterleaver -f "$out/deinterleaver.f" --seed $seed +seed=$seed +rounds=3000
done
for cores in 3 4 5 6; do
    for seed in 1 2; do
        run pass crossbar_c${cores}_$seed tb_fec_crossbar -f "$out/crossbar.f" -G CORES=$cores --seed $seed +seed=$seed
    done
done
for seed in 1 2; do
    run pass marker_$seed tb_erasure_marker -f "$out/marker.f" --seed $seed +vectors="$out/marker_$seed"
done
for cores in 3 6; do
    run pass chain_c$cores tb_deal_chain -f "$out/chain.f" -G CORES=$cores
done
run pass marker_resets tb_erasure_marker -f "$out/marker.f" +vectors="$out/marker_1" +resets

# RUNS ON BROKEN INPUTS
run fail deinterleaver_bad_window tb_fec_deinterleaver -f "$out/deinterleaver.f" +bad_window
run fail crossbar_overlap tb_fec_crossbar -f "$out/crossbar.f" +overlap=1
run fail chain_cut tb_deal_chain -f "$out/chain.f" +cut
run fail marker_bad_expectation tb_erasure_marker -f "$out/marker.f" +vectors="$out/marker_bad"
run fail marker_no_vectors tb_erasure_marker -f "$out/marker.f" +vectors="$out/missing"

# PROOF OF THE DEINTERLEAVER ASSERTIONS
# The proof must pass with the real window rule and fail with a sparse one.
if ! command -v sby > /dev/null; then
    echo "FAIL formal tool not found"
    failures=$((failures + 1))
else
    for task in prove sparse; do
        (cd "$units/formal" && timeout 900 sby -f deinterleaver.sby -d "$out/formal_$task" $task) > "$out/formal_$task.log" 2>&1
        status=$?
        if [ $task = prove ] && [ $status -eq 0 ] && grep -q "DONE (PASS" "$out/formal_$task.log"; then
            echo "ok   formal $task (expected pass)"
        elif [ $task = sparse ] && grep -q "DONE (FAIL" "$out/formal_$task.log" && grep -q "Assert failed" "$out/formal_$task.log"; then
            echo "ok   formal $task (expected fail)"
        else
            echo "FAIL formal $task, see $out/formal_$task.log"
            failures=$((failures + 1))
        fi
    done
fi

grep -h "^FIGURE" "$out"/deinterleaver_[0-9].log "$out"/chain_c?.log | sort | uniq -c
if [ $failures -ne 0 ]; then
    echo "FAIL $failures unit runs"
    exit 1
fi
echo "PASS unit runs"
