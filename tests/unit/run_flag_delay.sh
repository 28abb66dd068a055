#!/bin/sh
# Flag delay bench at one gap in 11 and in 5, without and with LUMA_LEVEL_STAGE, and the same bench
# on a copy whose counts are one short, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/flag_delay}

# Arguments after the third go to Verilator as they are (the setting's define).
build() {
    folder=$1
    name=$2
    source=$3
    shift 3
    mkdir -p "$folder"
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH "$@" \
        --top-module flag_delay_tb --Mdir "$folder/obj_$name" -o flag_delay_tb \
        "$root/tests/unit/flag_delay_tb.sv" \
        "$source" \
        "$root/rtl/flag_delay.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$folder/build_$name.log" 2>&1 || { tail -20 "$folder/build_$name.log"; exit 1; }
}

run_design() {
    folder=$1
    "$folder/obj_design/flag_delay_tb" +verilator+rand+reset+2 +verilator+seed+3 | tee "$folder/flag_delay_tb.log"
    grep -q '^PASS flag_delay_tb' "$folder/flag_delay_tb.log"

    # densest input cadence, one gap in 5
    for first in 1 4; do
        "$folder/obj_design/flag_delay_tb" +verilator+rand+reset+2 +verilator+seed+3 +gap_cycle=5 +gap_first=$first \
            > "$folder/flag_delay_tb_5_$first.log" 2>&1 || true
        grep -q '^PASS flag_delay_tb' "$folder/flag_delay_tb_5_$first.log" || {
            grep -m 10 'ERROR' "$folder/flag_delay_tb_5_$first.log"
            tail -3 "$folder/flag_delay_tb_5_$first.log"
            exit 1
        }
        echo "one gap in 5, first gap after pixel $first: $(grep "^PASS" "$folder/flag_delay_tb_5_$first.log"), $(grep "^gates open" "$folder/flag_delay_tb_5_$first.log")"
    done
}

# block setting
block=$out/block
build "$block" design "$root/rtl/flag_segment.sv"
run_design "$block"

python3 "$root/tests/formal/flag_delay_short.py" "$root/rtl/flag_segment.sv" "$block/flag_segment_short.sv"
build "$block" short "$block/flag_segment_short.sv"
if "$block/obj_short/flag_delay_tb" +verilator+rand+reset+2 +verilator+seed+3 > "$block/short.log" 2>&1; then
    echo "FAIL: the copy with counts one short passed"
    exit 1
fi
grep -q '^ERROR: cycle [0-9]*: taps' "$block/short.log" || {
    echo "FAIL: the short copy failed for another reason"
    tail -5 "$block/short.log"
    exit 1
}
echo "copy with counts one short flagged as expected"

# LUMA_LEVEL_STAGE, with the load and read taps at stages 167 and 183
level=$out/level_stage
echo "LUMA_LEVEL_STAGE:"
build "$level" design "$root/rtl/flag_segment.sv" -DLUMA_LEVEL_STAGE
run_design "$level"
