#!/bin/sh
# Filter output after quiet clocks, and a copy whose settle count has bit 1 stuck at 0, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/filter_settle}
mkdir -p "$out"

build() {
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module filter_settle_tb --Mdir "$out/obj_$1" -o filter_settle_tb \
        "$root/rtl/resampler_coefficients.sv" \
        "$root/tests/unit/filter_settle_tb.sv" \
        "$2" \
        "$root/tests/unit/polyphase_filter_reference.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$1.log" 2>&1 || { tail -20 "$out/build_$1.log"; exit 1; }
}

build design "$root/rtl/polyphase_filter.sv"
"$out/obj_design/filter_settle_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$out/design.log" 2>&1 || true
grep -q '^PASS filter_settle_tb' "$out/design.log" || { grep -m 10 'ERROR\|FAIL' "$out/design.log"; tail -3 "$out/design.log"; exit 1; }
grep '^filter_settle_tb' "$out/design.log"

# Every reader of the count sees bit 1 as 0, so a load of 3 reads as 1.
sed -e "s/settle_count != '0/{1'b0, settle_count[0]} != '0/" \
    -e "s/: settle_count - 2'd1;/: {1'b0, settle_count[0]} - 2'd1;/" \
    "$root/rtl/polyphase_filter.sv" > "$out/polyphase_filter_bit1.sv"
[ "$(grep -c "{1'b0, settle_count\[0\]}" "$out/polyphase_filter_bit1.sv")" -eq 2 ] \
    || { echo "FAIL: the settle count was not found in the filter"; exit 1; }
build bit1 "$out/polyphase_filter_bit1.sv"
if "$out/obj_bit1/filter_settle_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$out/bit1.log" 2>&1; then
    echo "FAIL: the filter with settle count bit 1 stuck at 0 passed"
    exit 1
fi
grep -q 'ERROR: clock [0-9]*: filter output' "$out/bit1.log" || {
    echo "FAIL: the settle count copy failed for another reason"
    tail -5 "$out/bit1.log"
    exit 1
}
echo "settle count bit 1 stuck at 0 flagged as expected"
echo "PASS filter settle bench"
