#!/bin/sh
# Resampler bench at 6, 8 and 10 luma taps, each at one gap in 11 and in 5, without and with
# LUMA_LEVEL_STAGE, and runs with a wrong reference and with filters that miss the window shifts,
# which must fail. RESAMPLER names another resampler source to test in place of rtl/resampler.sv.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/resampler}
source_file=${RESAMPLER:-$root/rtl/resampler.sv}

# the setting's define, empty for the block
defines=""

build() {
    taps=$1
    filter=${2:-$root/rtl/polyphase_filter.sv}
    name=${3:-$taps}
    resampler=${4:-$source_file}
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH $defines \
        --top-module resampler_tb -GLUMA_TAPS="$taps" --Mdir "$out/obj_$name" -o resampler_tb \
        -I"$root/rtl" -I"$root/rtl/sram" \
        "$root/rtl/resampler_coefficients.sv" \
        "$root/tests/unit/resampler_tb.sv" \
        "$root/rtl/flag_segment.sv" \
        "$root/rtl/flag_delay.sv" \
        "$resampler" \
        "$filter" \
        "$root/tests/unit/polyphase_filter_reference.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/rtl/sram/sram_512x32.sv" \
        "$root/rtl/sram/sky130_sram_2kbyte_1rw1r_32x512_8_model.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$name.log" 2>&1 || { tail -20 "$out/build_$name.log"; exit 1; }
}

# Every luma tap count at one gap in 11, then at one gap in 5 with the first gap after each pixel
# of a group of four.
run_taps() {
    mkdir -p "$out"
    for taps in 6 8 10; do
        build "$taps"
        # random start state of every flop and of the line buffer
        "$out/obj_$taps/resampler_tb" +verilator+rand+reset+2 +verilator+seed+5 +seed=$taps \
            +dump="$out/lines_$taps.txt" | tee "$out/resampler_tb_$taps.log"
        grep -q '^PASS resampler_tb' "$out/resampler_tb_$taps.log"
        # the same lines through the reference model
        python3 "$root/tests/unit/resampler_model_check.py" --luma-taps "$taps" "$out/lines_$taps.txt"

        # densest input cadence, one gap in 5, with the first gap after each pixel of a group of four
        for first in 1 2 3 4; do
            name=${taps}_5_$first
            "$out/obj_$taps/resampler_tb" +verilator+rand+reset+2 +verilator+seed+5 +seed=$taps \
                +gap_cycle=5 +gap_first=$first +dump="$out/lines_$name.txt" > "$out/resampler_tb_$name.log" 2>&1 || true
            grep -q '^PASS resampler_tb' "$out/resampler_tb_$name.log" || {
                grep -m 10 'Error\|ERROR' "$out/resampler_tb_$name.log"
                tail -3 "$out/resampler_tb_$name.log"
                exit 1
            }
            echo "one gap in 5, first gap after pixel $first: $(grep -m 1 'lines,' "$out/resampler_tb_$name.log" | sed 's/^resampler_tb: //')"
            python3 "$root/tests/unit/resampler_model_check.py" --luma-taps "$taps" "$out/lines_$name.txt"
        done
    done
}

# block setting
base=$out
out=$base/block
run_taps

# A changed output pixel must fail the model check.
sed '1s/^\([0-9]* [-0-9]* [0-9]* [0-9]* [0-9]*\) \([0-9]*\)/\1 1023/' "$out/lines_8.txt" > "$out/lines_bad.txt"
if python3 "$root/tests/unit/resampler_model_check.py" "$out/lines_bad.txt" > "$out/model_bad.log" 2>&1; then
    echo "FAIL: a changed output pixel passed the model check"
    exit 1
fi
echo "changed output pixel flagged as expected"

# A reference off by one in a single pixel must fail the bench.
if "$out/obj_8/resampler_tb" +bad_reference > "$out/bad_reference.log" 2>&1; then
    echo "FAIL: a wrong reference was not flagged"
    exit 1
fi
grep -q 'expected' "$out/bad_reference.log" || {
    echo "FAIL: the wrong-reference run failed for another reason"
    tail -5 "$out/bad_reference.log"
    exit 1
}
echo "wrong reference flagged as expected"

# A resampler whose filters miss the window shifts must fail the register comparison.
sed 's/filter_changed <= shift_stage\[3\] || /filter_changed <= /' "$source_file" > "$out/resampler_no_shift.sv"
if cmp -s "$source_file" "$out/resampler_no_shift.sv"; then
    echo "FAIL: the filter flag of the resampler was not found"
    exit 1
fi
build 8 "$root/rtl/polyphase_filter.sv" no_shift "$out/resampler_no_shift.sv"
if "$out/obj_no_shift/resampler_tb" +verilator+rand+reset+2 +verilator+seed+5 +seed=8 > "$out/no_shift.log" 2>&1; then
    echo "FAIL: filters that miss the window shifts passed"
    exit 1
fi
grep -q 'gated filter register differs' "$out/no_shift.log" || {
    echo "FAIL: the run without window shifts failed for another reason"
    tail -5 "$out/no_shift.log"
    exit 1
}
echo "filters missing the window shifts flagged as expected"

# LUMA_LEVEL_STAGE
echo "LUMA_LEVEL_STAGE:"
out=$base/level_stage
defines=-DLUMA_LEVEL_STAGE
run_taps

# A resampler that preloads from the first position whatever the line's width keeps the previous
# line's pixels in a window that starts past the end of a narrow line, as release 2.0's did, so
# the narrow lines must fail on it.
out=$base/fixed_start
defines=""
mkdir -p "$out"
sed 's/assign past_tail = complete && /assign past_tail = 1'"'"'b0 \&\& /' "$source_file" > "$out/resampler.sv"
if cmp -s "$source_file" "$out/resampler.sv"; then
    echo "FAIL: the preload start of the resampler was not found"
    exit 1
fi
build 10 "$root/rtl/polyphase_filter.sv" fixed_start "$out/resampler.sv"
if "$out/obj_fixed_start/resampler_tb" +verilator+rand+reset+2 +verilator+seed+5 +seed=10 > "$out/fixed_start.log" 2>&1; then
    echo "FAIL: a preload from the first position passed the narrow lines"
    exit 1
fi
grep -q 'pixel 0 of 32' "$out/fixed_start.log" || {
    echo "FAIL: the run with a preload from the first position failed for another reason"
    tail -5 "$out/fixed_start.log"
    exit 1
}
echo "a preload from the first position failed the narrow lines, as expected"
