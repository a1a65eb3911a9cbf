#!/usr/bin/env bash
# Planted faults of the testbench checks

set -u -o pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/bench_faults}
mkdir -p "$out"
caught=0
missed=0

# Pass when the run failed with the given line
expect_fail() {
    local name=$1 log=$2 line=$3
    if [ -f "$log" ] && grep -q 'BENCH FAIL' "$log" && grep -qF -- "$line" "$log"; then
        echo "fault $name: caught, $(grep -F -m 1 -- "$line" "$log")"
        caught=$((caught + 1))
    else
        echo "fault $name: MISSED, no line with '$line' in $log"
        missed=$((missed + 1))
    fi
}

# Build one bench from the given bench files, one compiler job each so that four builds share four threads
build_bench() {
    local name=$1 files=$2
    rm -rf "${out:?}/$name/obj"
    make --no-print-directory sim-build SIM="$out/$name" BENCH_FILES="$files" SIM_THREADS=1 \
        > "$out/$name.make.log" 2>&1 || echo "build $name failed, see $out/$name.make.log"
}

run_bench() {
    local name=$1 test=$2 flags=${3:-}
    make --no-print-directory sim-run SIM="$out/$name" TESTS="$test" SIM_FLAGS="$flags" > /dev/null 2>&1
}

copy_vectors() {
    rm -rf "${out:?}/$1"
    cp -r tests/vectors "$out/$1"
}

# Write one word of a copied info file, as line and value
set_info() {
    local file=$1 line=$2 value=$3
    sed -i "${line}s/.*/$(printf '%08x' "$value")/" "$file"
}

info_word() {
    echo $((16#$(sed -n "$2p" "$1")))
}

# Change bench lines with sed, stopping when nothing matched
bench_copy() {
    local name=$1
    shift
    rm -rf "${out:?}/$name"
    mkdir -p "$out/$name"
    cp tb/misima_sync_tb.sv "$out/$name/misima_sync_tb.sv"
    for expression in "$@"; do
        sed -i -E "$expression" "$out/$name/misima_sync_tb.sv"
    done
    if cmp -s tb/misima_sync_tb.sv "$out/$name/misima_sync_tb.sv"; then
        echo "fault $name: the bench copy is unchanged"
        exit 1
    fi
}

# Change the value of the first scalar write in the trace
copy_vectors trace_value
awk '!done && /^2/ { $0 = substr($0, 1, length($0) - 1) (substr($0, length($0)) == "0" ? "1" : "0"); done = 1 } 1' \
    tests/vectors/restart_new.trace.hex > "$out/trace_value/restart_new.trace.hex"

# Drop the last bundle and the write before it, with the info file to match
copy_vectors trace_short
head -n -2 tests/vectors/restart_new.trace.hex > "$out/trace_short/restart_new.trace.hex"
set_info "$out/trace_short/restart_new.info.hex" 8 $(($(info_word tests/vectors/restart_new.info.hex 8) - 2))

# Give one record more in the info file than the trace holds
copy_vectors info_extra
set_info "$out/info_extra/restart_new.info.hex" 8 $(($(info_word tests/vectors/restart_new.info.hex 8) + 1))

# Leave the trace file out
copy_vectors trace_missing
rm "$out/trace_missing/restart_new.trace.hex"

# Give the old program a loop of 21 bundles
copy_vectors loop_21
set_info "$out/loop_21/restart_old.info.hex" 7 21

# Leave the restart bit set in the program packet that must not restart
bench_copy restart_bit "/words\[0\]\[59\] = 1'b0;/d"

# Release every paced vector one cycle late
bench_copy late_release "s/cycle \+ delay : 0/cycle + delay + 1 : 0/"

# Aim every paced case at waits of 3, 4 and 5 cycles
bench_copy waits_345 \
    "s/p = loop_cycles - 1; p <= loop_cycles \+ 4/p = loop_cycles + 3; p <= loop_cycles + 5/" \
    "/periods\.push_back\(periods\[0\] \+ 5[12]\);/d" \
    "s/multiply_waits = '\{0, 1, 2, 5, 50\}/multiply_waits = '{3, 4, 5}/" \
    "s/targets = '\{1, 2(, 5)?, 50\}/targets = '{3, 4, 5}/"

# Build the four changed benches side by side, then the sound one
echo "build restart_bit, late_release, waits_345 and no_monitor"
build_bench restart_bit "$out/restart_bit/misima_sync_tb.sv tb/core_monitor.sv" &
build_bench late_release "$out/late_release/misima_sync_tb.sv tb/core_monitor.sv" &
build_bench waits_345 "$out/waits_345/misima_sync_tb.sv tb/core_monitor.sv" &
build_bench no_monitor "tb/misima_sync_tb.sv" &
wait
echo "build the sound bench"
build_bench bench "tb/misima_sync_tb.sv tb/core_monitor.sv"

# The sound bench must pass on the sound vectors
if make --no-print-directory sim-run SIM="$out/bench" TESTS="stall restart" > /dev/null 2>&1; then
    echo "sound bench: stall and restart pass"
else
    echo "sound bench: stall or restart FAILED, see $out/bench"
    exit 1
fi

# Run the restart test of the sound bench on each changed copy of the vectors
for name in trace_value trace_short info_extra trace_missing loop_21; do
    run_bench bench restart "+vectors=$out/$name"
    cp "$out/bench/restart.log" "$out/$name.log"
done
expect_fail trace_value "$out/trace_value.log" "trace records differ from restart_new.trace.hex"
expect_fail trace_short "$out/trace_short.log" "where the model writes nothing more"
expect_fail info_extra "$out/info_extra.log" "records read"
expect_fail trace_missing "$out/trace_missing.log" "0 records read"
expect_fail loop_21 "$out/loop_21.log" "of the 21 loop bundles"

# Run each changed bench
run_bench restart_bit restart
expect_fail restart_bit "$out/restart_bit/restart.log" "the core restarted after a program write without restart"
run_bench late_release stall
expect_fail late_release "$out/late_release/stall.log" "pinld waits of exactly 1 cycle: pinld 1 at"
run_bench waits_345 stall
expect_fail waits_345 "$out/waits_345/stall.log" "the cover of an exact 1-cycle pinld wait"
run_bench no_monitor stall
expect_fail no_monitor "$out/no_monitor/stall.log" "no core monitor is bound into misima_sync"

echo "bench faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
