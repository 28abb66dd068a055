#!/bin/sh
# Gated filter bench at 4, 6, 8 and 10 taps, and a filter whose count is one short, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/filter}
mkdir -p "$out"

build() {
    taps=$1
    filter=$2
    name=$3
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module filter_tb -GTAPS="$taps" --Mdir "$out/obj_$name" -o filter_tb \
        "$root/rtl/resampler_coefficients.sv" \
        "$root/tests/unit/filter_tb.sv" \
        "$filter" \
        "$root/tests/unit/polyphase_filter_reference.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$name.log" 2>&1 || { tail -20 "$out/build_$name.log"; exit 1; }
}

for taps in 4 6 8 10; do
    build "$taps" "$root/rtl/polyphase_filter.sv" "$taps"
    "$out/obj_$taps/filter_tb" +verilator+rand+reset+2 +verilator+seed+7 | tee "$out/filter_tb_$taps.log"
    grep -q '^PASS filter_tb' "$out/filter_tb_$taps.log"
done

sed 's/? 2.d3 : settle_count/? 2'"'"'d2 : settle_count/' "$root/rtl/polyphase_filter.sv" > "$out/polyphase_filter_short.sv"
if cmp -s "$root/rtl/polyphase_filter.sv" "$out/polyphase_filter_short.sv"; then
    echo "FAIL: the count load of the filter was not found"
    exit 1
fi
build 8 "$out/polyphase_filter_short.sv" short
if "$out/obj_short/filter_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/short.log" 2>&1; then
    echo "FAIL: the filter with a short count passed"
    exit 1
fi
grep -q 'a gated filter register differs' "$out/short.log" || {
    echo "FAIL: the short-count filter failed for another reason"
    tail -5 "$out/short.log"
    exit 1
}
echo "filter with a short count flagged as expected"
