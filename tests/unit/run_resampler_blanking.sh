#!/bin/sh
# Resampler with de high in vertical blanking and gaps at one in 11 and one in 5, without and with
# LUMA_LEVEL_STAGE, and a copy whose read tap ignores v, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/resampler_blanking}

# Arguments after the third go to Verilator as they are (the setting's define).
build() {
    folder=$1
    name=$2
    resampler=$3
    shift 3
    mkdir -p "$folder"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH "$@" \
        --top-module resampler_blanking_tb --Mdir "$folder/obj_$name" -o resampler_blanking_tb \
        -I"$root/rtl" -I"$root/rtl/sram" \
        "$root/rtl/resampler_coefficients.sv" \
        "$root/tests/unit/resampler_blanking_tb.sv" \
        "$root/rtl/flag_segment.sv" \
        "$root/rtl/flag_delay.sv" \
        "$resampler" \
        "$root/rtl/polyphase_filter.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/rtl/sram/sram_512x32.sv" \
        "$root/rtl/sram/sky130_sram_2kbyte_1rw1r_32x512_8_model.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$folder/build_$name.log" 2>&1 || { tail -20 "$folder/build_$name.log"; exit 1; }
}

run_design() {
    folder=$1
    "$folder/obj_design/resampler_blanking_tb" +verilator+rand+reset+2 +verilator+seed+13 > "$folder/design.log" 2>&1 || true
    grep -q '^PASS resampler_blanking_tb' "$folder/design.log" || {
        grep -m 10 'ERROR\|FAIL\|Error' "$folder/design.log"
        tail -3 "$folder/design.log"
        exit 1
    }
    grep '^resampler_blanking_tb' "$folder/design.log"
}

# block setting
block=$out/block
build "$block" design "$root/rtl/resampler.sv"
run_design "$block"

sed 's/assign read_in_line = !read_h && !read_v;/assign read_in_line = !read_h;/' \
    "$root/rtl/resampler.sv" > "$block/resampler_no_v.sv"
grep -q 'assign read_in_line = !read_h;' "$block/resampler_no_v.sv" \
    || { echo "FAIL: the read tap's line flag was not found"; exit 1; }
build "$block" no_v "$block/resampler_no_v.sv"
if "$block/obj_no_v/resampler_blanking_tb" +verilator+rand+reset+2 +verilator+seed+13 > "$block/no_v.log" 2>&1; then
    echo "FAIL: a read tap that ignores v passed"
    exit 1
fi
grep -q 'ERROR: .*blanking data' "$block/no_v.log" || {
    echo "FAIL: the copy that ignores v failed for another reason"
    tail -5 "$block/no_v.log"
    exit 1
}
echo "read tap ignoring v flagged as expected"

# LUMA_LEVEL_STAGE
level=$out/level_stage
echo "LUMA_LEVEL_STAGE:"
build "$level" design "$root/rtl/resampler.sv" -DLUMA_LEVEL_STAGE
run_design "$level"
echo "PASS resampler blanking bench"
