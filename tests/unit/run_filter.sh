#!/bin/sh
# Gated filter bench at 4, 6, 8 and 10 taps, with and without LUMA_LEVEL_STAGE, and a filter whose
# count is one short, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/filter}

# Arguments after the fifth go to Verilator as they are (the setting's define).
build() {
    folder=$1
    filter=$2
    name=$3
    taps=$4
    level_stage=$5
    shift 5
    mkdir -p "$folder"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH "$@" \
        --top-module filter_tb -GTAPS="$taps" -GLEVEL_STAGE="$level_stage" --Mdir "$folder/obj_$name" -o filter_tb \
        "$root/rtl/resampler_coefficients.sv" \
        "$root/tests/unit/filter_tb.sv" \
        "$filter" \
        "$root/tests/unit/polyphase_filter_reference.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$folder/build_$name.log" 2>&1 || { tail -20 "$folder/build_$name.log"; exit 1; }
}

# block setting
block=$out/block
for taps in 4 6 8 10; do
    build "$block" "$root/rtl/polyphase_filter.sv" "$taps" "$taps" 0
    "$block/obj_$taps/filter_tb" +verilator+rand+reset+2 +verilator+seed+7 | tee "$block/filter_tb_$taps.log"
    grep -q '^PASS filter_tb' "$block/filter_tb_$taps.log"
done

sed 's/? 2.d3 : settle_count/? 2'"'"'d2 : settle_count/' "$root/rtl/polyphase_filter.sv" > "$block/polyphase_filter_short.sv"
if cmp -s "$root/rtl/polyphase_filter.sv" "$block/polyphase_filter_short.sv"; then
    echo "FAIL: the count load of the filter was not found"
    exit 1
fi
build "$block" "$block/polyphase_filter_short.sv" short 8 0
if "$block/obj_short/filter_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$block/short.log" 2>&1; then
    echo "FAIL: the filter with a short count passed"
    exit 1
fi
grep -q 'a gated filter register differs' "$block/short.log" || {
    echo "FAIL: the short-count filter failed for another reason"
    tail -5 "$block/short.log"
    exit 1
}
echo "filter with a short count flagged as expected"

# LUMA_LEVEL_STAGE, where the luma filters take the level stage and the chroma filters do not
level=$out/level_stage
echo "LUMA_LEVEL_STAGE:"
for level_stage in 0 1; do
    for taps in 4 6 8 10; do
        name=${taps}_$level_stage
        build "$level" "$root/rtl/polyphase_filter.sv" "$name" "$taps" "$level_stage" -DLUMA_LEVEL_STAGE
        "$level/obj_$name/filter_tb" +verilator+rand+reset+2 +verilator+seed+7 | tee "$level/filter_tb_$name.log"
        grep -q '^PASS filter_tb' "$level/filter_tb_$name.log"
    done
done
