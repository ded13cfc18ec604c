#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-good}
out=${2:-$root/build/reset_entry}
top=tb_cfg_reset_entry
bench=$root/tests/units/$top.sv
unmend=$root/tests/cases/reset_entry_bad/unmend.patch

case $mode in
    good|bad) ;;
    *) echo "FAIL unknown mode $mode, use good or bad"; exit 1 ;;
esac

simulate=$root/tools/simulate.sh
if ! "$simulate" --available; then
    echo "FAIL simulator not found"
    exit 1
fi

for file in "$bench" "$unmend"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file is missing"
        exit 1
    fi
done

mkdir -p "$out"
out=$(cd "$out" && pwd)

# RTL UNDER TEST
# The bad copy has a second synchronizer of cfg_rst_n, on cfg_clk, that gives
# cfg_rst, and its read ready does not take cfg_rst_early.
rtl=$root/rtl
if [ "$mode" = bad ]; then
    rm -rf "$out/bad"
    mkdir -p "$out/bad"
    cp -r "$root/rtl" "$out/bad/rtl"
    if ! (cd "$out/bad" && patch -p1 --batch --forward < "$unmend") > "$out/bad_patch.log" 2>&1; then
        echo "FAIL $unmend does not apply to rtl/, see $out/bad_patch.log"
        exit 1
    fi
    rtl=$out/bad/rtl
fi

# FILE LIST
sources=("$rtl"/*.v "$rtl"/macros/*.v)
for file in "$rtl/seedsnipe_fec.v" "$rtl/fec_registers.v" "$rtl/fec_sync2.v" "$rtl/macros/fakeram7_64x256.v" \
    "$rtl/macros/fakeregfile_128x64.v" "$rtl/macros/ICGx1_ASAP7_75t_R.v"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file is missing"
        exit 1
    fi
done
printf '%s\n' "$bench" "${sources[@]}" > "$out/$mode.f"

# RUN
log=$out/$mode.log
start=$SECONDS
timeout 600 "$simulate" --threads 4 --build-threads 4 --top $top -f "$out/$mode.f" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
grep "^SUMMARY" "$log"

# One case has the pin at u_cfg_rst_core_sync as the bench drives it, the
# other has it 10 ps late there.
late=10
summary_count() {
    sed -n -E "s/^SUMMARY pin delay $1 ps, $2: ([0-9]+) writes, ([0-9]+) reads\$/\\1 \\2/p" "$log"
}

# BAD COPY
# The bad run must end on the bench's FAIL line with both faults of the copy
# among its errors: reads at F + 2 that get no response with the pin at the
# synchronizer, and writes at F + 1 that get none, or a lost CONTROL write,
# with the pin late.
if [ "$mode" = bad ]; then
    read_lost='^ERROR at [0-9.]+ ns: cfg edge [0-9]+ \(F\+3, fall [a-z ]+\): no rvalid in the cycle after the read handshake at cfg edge [0-9]+ \(F\+2, fall [a-z ]+\)$'
    write_lost="^ERROR at [0-9.]+ ns: cfg edge [0-9]+ \\(F\\+2, fall [a-z ]+, pin delay $late ps\\): no bvalid in the cycle after the write handshake at cfg edge [0-9]+ \\(F\\+1, fall [a-z ]+, pin delay $late ps\\)\$"
    control_lost="^ERROR at [0-9.]+ ns: CONTROL after the cfg reset reads 0x00000122, want 0x00000107 at cfg edge [0-9]+ \\(.*pin delay $late ps\\)\$"
    grep -m 3 -E "$read_lost" "$log"
    grep -m 3 -E "$write_lost|$control_lost" "$log"
    direct=$(summary_count 0 "handshakes without a response")
    late_count=$(summary_count $late "handshakes without a response")
    reads_lost=$(grep -c -E "$read_lost" "$log")
    writes_lost=$(grep -c -E "$write_lost" "$log")
    controls_lost=$(grep -c -E "$control_lost" "$log")
    failures=0
    if ! grep -q "^FAIL $top with [0-9]* errors\$" "$log" || grep -q "^PASS $top" "$log"; then
        echo "FAIL bad copy did not end on the bench's FAIL line (exit status $status, ${seconds} s, see $log)"
        failures=$((failures + 1))
    fi
    if ! [[ $direct =~ ^[0-9]+\ ([0-9]+)$ ]] || [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "$reads_lost" -eq 0 ]; then
        echo "FAIL bad copy shows no read handshake at F + 2 without a response with the pin at the synchronizer (summary '$direct', $reads_lost errors printed)"
        failures=$((failures + 1))
    fi
    if ! [[ $late_count =~ ^([0-9]+)\ [0-9]+$ ]]; then
        echo "FAIL bad copy has no summary of the case with the pin $late ps late"
        failures=$((failures + 1))
    elif [ $((writes_lost + controls_lost)) -eq 0 ]; then
        echo "FAIL bad copy shows neither a write handshake at F + 1 without a response nor CONTROL 0x122 with the pin $late ps late (summary '$late_count')"
        failures=$((failures + 1))
    fi
    if [ $failures -ne 0 ]; then
        exit 1
    fi
    echo "ok   bad copy fails on $reads_lost reads at F + 2 without a response, and with the pin $late ps late on $writes_lost writes at F + 1 without a response and $controls_lost CONTROL reads of 0x122 (${seconds} s)"
    exit 0
fi

# RTL
# A pass needs the exit status, the PASS line, no FAIL or ERROR anywhere and
# the summary of both cases, so a crash, a time-out or a skipped case fails.
failures=0
if [ $status -ne 0 ] || ! grep -q "^PASS $top\$" "$log" || grep -q -E "FAIL|ERROR" "$log"; then
    grep -m 10 -E "FAIL|ERROR|error" "$log"
    echo "FAIL reset entry on rtl/ (exit status $status, ${seconds} s, see $log)"
    failures=$((failures + 1))
fi
for delay in 0 $late; do
    resets=$(sed -n -E "s/^SUMMARY pin delay $delay ps, ([0-9]+) cfg resets, .*/\\1/p" "$log")
    lost=$(summary_count $delay "handshakes without a response")
    closed=$(summary_count $delay "handshakes in the cfg reset")
    if ! [[ $resets =~ ^[1-9][0-9]*$ ]] || [ "$lost" != "0 0" ] || [ "$closed" != "0 0" ]; then
        echo "FAIL reset entry on rtl/ with the pin delay $delay ps: resets '$resets', handshakes in the reset '$closed', without a response '$lost'"
        failures=$((failures + 1))
    fi
done
if [ $failures -ne 0 ]; then
    exit 1
fi
echo "ok   reset entry on rtl/ with the pin at the synchronizer and $late ps late (${seconds} s)"
exit 0
