#!/bin/sh
# Filter output after quiet clocks, without and with LUMA_LEVEL_STAGE, and two copies that must fail:
# settle count bit 1 stuck at 0, and a level-stage filter whose count loads 3 instead of 4.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/filter_settle}

# Arguments after the third go to Verilator as they are (the setting's define and LEVEL_STAGE).
build() {
    folder=$1
    name=$2
    filter=$3
    shift 3
    mkdir -p "$folder"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH "$@" \
        --top-module filter_settle_tb --Mdir "$folder/obj_$name" -o filter_settle_tb \
        "$root/rtl/resampler_coefficients.sv" \
        "$root/tests/unit/filter_settle_tb.sv" \
        "$filter" \
        "$root/tests/unit/polyphase_filter_reference.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$folder/build_$name.log" 2>&1 || { tail -20 "$folder/build_$name.log"; exit 1; }
}

# Runs a built copy that must fail with the output error.
expect_output_error() {
    folder=$1
    name=$2
    what=$3
    if "$folder/obj_$name/filter_settle_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$folder/$name.log" 2>&1; then
        echo "FAIL: the filter with $what passed"
        exit 1
    fi
    grep -q 'ERROR: clock [0-9]*: filter output' "$folder/$name.log" || {
        echo "FAIL: the settle count copy failed for another reason"
        tail -5 "$folder/$name.log"
        exit 1
    }
    echo "$what flagged as expected"
}

# block setting
block=$out/block
build "$block" design "$root/rtl/polyphase_filter.sv"
"$block/obj_design/filter_settle_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$block/design.log" 2>&1 || true
grep -q '^PASS filter_settle_tb' "$block/design.log" || { grep -m 10 'ERROR\|FAIL' "$block/design.log"; tail -3 "$block/design.log"; exit 1; }
grep '^filter_settle_tb' "$block/design.log"

# Every reader of the count sees bit 1 as 0, so a load of 3 reads as 1.
sed -e "s/settle_count != '0/{1'b0, settle_count[0]} != '0/" \
    -e "s/: settle_count - 2'd1;/: {1'b0, settle_count[0]} - 2'd1;/" \
    "$root/rtl/polyphase_filter.sv" > "$block/polyphase_filter_bit1.sv"
[ "$(grep -c "{1'b0, settle_count\[0\]}" "$block/polyphase_filter_bit1.sv")" -eq 2 ] \
    || { echo "FAIL: the settle count was not found in the filter"; exit 1; }
build "$block" bit1 "$block/polyphase_filter_bit1.sv"
expect_output_error "$block" bit1 "settle count bit 1 stuck at 0"

# LUMA_LEVEL_STAGE: the luma filter's five registers behind the gate, and the chroma filter's four
level=$out/level_stage
echo "LUMA_LEVEL_STAGE:"
for level_stage in 1 0; do
    name=design_$level_stage
    build "$level" "$name" "$root/rtl/polyphase_filter.sv" -DLUMA_LEVEL_STAGE -GLEVEL_STAGE=$level_stage
    "$level/obj_$name/filter_settle_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$level/$name.log" 2>&1 || true
    grep -q '^PASS filter_settle_tb' "$level/$name.log" || { grep -m 10 'ERROR\|FAIL' "$level/$name.log"; tail -3 "$level/$name.log"; exit 1; }
    echo "LEVEL_STAGE $level_stage: $(grep '^filter_settle_tb' "$level/$name.log")"
done

# The count loads 3 as in the block, so the level register misses the last change before a quiet spell.
sed "s/? 3'd3 + 3'(LEVEL_STAGE) : settle_count/? 3'd3 : settle_count/" \
    "$root/rtl/polyphase_filter.sv" > "$level/polyphase_filter_load3.sv"
[ "$(grep -c "? 3'd3 : settle_count" "$level/polyphase_filter_load3.sv")" -eq 1 ] \
    || { echo "FAIL: the level stage's count load was not found in the filter"; exit 1; }
build "$level" load3 "$level/polyphase_filter_load3.sv" -DLUMA_LEVEL_STAGE -GLEVEL_STAGE=1
expect_output_error "$level" load3 "level stage settle count loading 3"
echo "PASS filter settle bench"
