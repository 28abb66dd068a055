#!/bin/sh
# Flag delay bench at one gap in 11 and in 5, and the same bench on a copy whose counts are one
# short, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/flag_delay}
mkdir -p "$out"

build() {
    name=$1
    source=$2
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module flag_delay_tb --Mdir "$out/obj_$name" -o flag_delay_tb \
        "$root/tests/unit/flag_delay_tb.sv" \
        "$source" \
        "$root/rtl/flag_delay.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$name.log" 2>&1 || { tail -20 "$out/build_$name.log"; exit 1; }
}

build design "$root/rtl/flag_segment.sv"
"$out/obj_design/flag_delay_tb" +verilator+rand+reset+2 +verilator+seed+3 | tee "$out/flag_delay_tb.log"
grep -q '^PASS flag_delay_tb' "$out/flag_delay_tb.log"

# densest input cadence, one gap in 5
for first in 1 4; do
    "$out/obj_design/flag_delay_tb" +verilator+rand+reset+2 +verilator+seed+3 +gap_cycle=5 +gap_first=$first \
        > "$out/flag_delay_tb_5_$first.log" 2>&1 || true
    grep -q '^PASS flag_delay_tb' "$out/flag_delay_tb_5_$first.log" || {
        grep -m 10 'ERROR' "$out/flag_delay_tb_5_$first.log"
        tail -3 "$out/flag_delay_tb_5_$first.log"
        exit 1
    }
    echo "one gap in 5, first gap after pixel $first: $(grep "^PASS" "$out/flag_delay_tb_5_$first.log"), $(grep "^gates open" "$out/flag_delay_tb_5_$first.log")"
done

python3 "$root/tests/formal/flag_delay_short.py" "$root/rtl/flag_segment.sv" "$out/flag_segment_short.sv"
build short "$out/flag_segment_short.sv"
if "$out/obj_short/flag_delay_tb" +verilator+rand+reset+2 +verilator+seed+3 > "$out/short.log" 2>&1; then
    echo "FAIL: the copy with counts one short passed"
    exit 1
fi
grep -q '^ERROR: cycle [0-9]*: taps' "$out/short.log" || {
    echo "FAIL: the short copy failed for another reason"
    tail -5 "$out/short.log"
    exit 1
}
echo "copy with counts one short flagged as expected"
