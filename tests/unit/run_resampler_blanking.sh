#!/bin/sh
# Resampler with de high in vertical blanking and gaps at one in 11 and one in 5, and a copy whose
# read tap ignores v, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/resampler_blanking}
mkdir -p "$out"

build() {
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module resampler_blanking_tb --Mdir "$out/obj_$1" -o resampler_blanking_tb \
        -I"$root/rtl" -I"$root/rtl/sram" \
        "$root/rtl/resampler_coefficients.sv" \
        "$root/tests/unit/resampler_blanking_tb.sv" \
        "$root/rtl/flag_segment.sv" \
        "$root/rtl/flag_delay.sv" \
        "$2" \
        "$root/rtl/polyphase_filter.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/rtl/sram/sram_512x32.sv" \
        "$root/rtl/sram/sky130_sram_2kbyte_1rw1r_32x512_8_model.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$1.log" 2>&1 || { tail -20 "$out/build_$1.log"; exit 1; }
}

build design "$root/rtl/resampler.sv"
"$out/obj_design/resampler_blanking_tb" +verilator+rand+reset+2 +verilator+seed+13 > "$out/design.log" 2>&1 || true
grep -q '^PASS resampler_blanking_tb' "$out/design.log" || { grep -m 10 'ERROR\|FAIL\|Error' "$out/design.log"; tail -3 "$out/design.log"; exit 1; }
grep '^resampler_blanking_tb' "$out/design.log"

sed 's/assign read_in_line = !read_h && !read_v;/assign read_in_line = !read_h;/' \
    "$root/rtl/resampler.sv" > "$out/resampler_no_v.sv"
grep -q 'assign read_in_line = !read_h;' "$out/resampler_no_v.sv" \
    || { echo "FAIL: the read tap's line flag was not found"; exit 1; }
build no_v "$out/resampler_no_v.sv"
if "$out/obj_no_v/resampler_blanking_tb" +verilator+rand+reset+2 +verilator+seed+13 > "$out/no_v.log" 2>&1; then
    echo "FAIL: a read tap that ignores v passed"
    exit 1
fi
grep -q 'ERROR: .*blanking data' "$out/no_v.log" || {
    echo "FAIL: the copy that ignores v failed for another reason"
    tail -5 "$out/no_v.log"
    exit 1
}
echo "read tap ignoring v flagged as expected"
echo "PASS resampler blanking bench"
