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
# The bad copy has the write ready's early term taken out, so a write
# handshake can close at F + 2 and lose its response. The write verdict must
# fail on it.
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
run_verdict() {
    channel=$1
    log=$out/${mode}_$channel.log
    local start=$SECONDS
    timeout 600 "$simulate" --threads 4 --build-threads 4 --top $top -f "$out/$mode.f" +channel=$channel > "$log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    grep "^SUMMARY" "$log"
}

# BAD COPY
# The write verdict must end on the bench's FAIL line with a write handshake
# at F + 2 among its errors.
if [ "$mode" = bad ]; then
    run_verdict write
    grep -m 5 "^ERROR" "$log"
    grep -m 4 -E "^ERROR.*\(F\+2, .*write handshake closed" "$log"
    if grep -q "^FAIL $top" "$log" && ! grep -q "^PASS $top" "$log" &&
        grep -q -E "^ERROR.*\(F\+2, [^)]*\): write handshake closed during the cfg reset$" "$log"; then
        echo "ok   write verdict on the copy without the write ready's early term fails, as it must (${seconds} s)"
        exit 0
    fi
    echo "FAIL write verdict on the copy without the write ready's early term did not fail on a write handshake at F + 2 (exit status $status, see $log)"
    exit 1
fi

failures=0

# WRITE VERDICT
# A pass needs the exit status, the PASS line and no FAIL or ERROR anywhere,
# so a crash or a time-out fails.
run_verdict write
if [ $status -eq 0 ] && grep -q "^PASS $top\$" "$log" && ! grep -q -E "FAIL|ERROR" "$log"; then
    echo "ok   write verdict on rtl/ passes (${seconds} s)"
else
    grep -m 10 -E "FAIL|ERROR|error" "$log"
    echo "FAIL write verdict on rtl/ (exit status $status, ${seconds} s, see $log)"
    failures=$((failures + 1))
fi

# READ VERDICT
# A read handshake at F + 2 gets no response on rtl/, and this verdict is
# kept as a listed miss. It must fail with these two errors only, each of them
# printed, because any other error would be a new fault hidden behind the miss.
run_verdict read
failures_before_read=$failures
closed='^ERROR at [0-9.]+ ns: cfg edge [0-9]+ \(F\+2, fall [a-z ]+\): read handshake closed during the cfg reset$'
lost='^ERROR at [0-9.]+ ns: cfg edge [0-9]+ \(F\+3, fall [a-z ]+\): no rvalid in the cycle after the read handshake at cfg edge [0-9]+ \(F\+2, fall [a-z ]+\)$'
verdict=$(grep -E "^(PASS|FAIL) $top" "$log")
entry=$(sed -n -E 's/^SUMMARY read handshakes at F\+2: ([0-9]+), without a response: ([0-9]+)$/\1 \2/p' "$log")
if grep -q "^PASS $top" "$log"; then
    echo "FAIL read verdict on rtl/ passes, so the listed miss of the read channel no longer holds and the documents that list it must be updated (${seconds} s)"
    failures=$((failures + 1))
elif [ $status -ne 0 ] || ! [[ $verdict =~ ^FAIL\ $top\ with\ ([0-9]+)\ errors$ ]]; then
    grep -m 10 -E "FAIL|ERROR|error" "$log"
    echo "FAIL read verdict on rtl/ did not end on its FAIL line (exit status $status, ${seconds} s, see $log)"
    failures=$((failures + 1))
else
    errors=${BASH_REMATCH[1]}
    printed=$(grep -c "^ERROR" "$log")
    closed_count=$(grep -c -E "$closed" "$log")
    lost_count=$(grep -c -E "$lost" "$log")
    others=$(grep -i -E "error|fail" "$log" | grep -v -E "$closed|$lost|^FAIL $top with [0-9]+ errors\$")
    if [ -n "$others" ]; then
        echo "$others" | head -n 10
        echo "FAIL read verdict on rtl/ has errors besides the listed miss (see $log)"
        failures=$((failures + 1))
    fi
    if [ "$printed" -ne "$errors" ]; then
        echo "FAIL read verdict on rtl/ printed $printed of its $errors errors, so the rest cannot be checked"
        failures=$((failures + 1))
    fi
    if ! [[ $entry =~ ^([0-9]+)\ ([0-9]+)$ ]]; then
        echo "FAIL read verdict on rtl/ has no single line of read handshakes at F+2"
        failures=$((failures + 1))
    else
        entry_reads=${BASH_REMATCH[1]}
        entry_lost=${BASH_REMATCH[2]}
        if [ "$closed_count" -ne "$entry_reads" ] || [ "$lost_count" -ne "$entry_lost" ] || [ "$entry_lost" -eq 0 ]; then
            echo "FAIL read verdict on rtl/ counts $entry_reads read handshakes at F+2, $entry_lost of them without a response, but prints $closed_count and $lost_count errors of these kinds"
            failures=$((failures + 1))
        fi
    fi
fi
if [ $failures -eq $failures_before_read ]; then
    echo "MISS read channel: $entry_lost read handshakes at F + 2 without a response (listed)"
    echo "ok   read verdict on rtl/ fails on the listed miss only (${seconds} s)"
fi

if [ $failures -ne 0 ]; then
    echo "FAIL reset entry on rtl/, see the lines above"
    exit 1
fi
echo "ok   reset entry on rtl/"
exit 0
