#!/bin/sh
# Statistics and loop unit bench: model vectors, build, a passing run and a run that must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/loop}
mkdir -p "$out"

verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
    --top-module loop_tb --Mdir "$out/obj_loop" -o loop_tb \
    -I"$root/rtl" -I"$root/rtl/sram" \
    "$root/tests/unit/loop_tb.sv" \
    "$root/rtl/statistics.sv" \
    "$root/rtl/loop_unit.sv" \
    "$root/rtl/serial_divider.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram/sram_256x32.sv" \
    "$root/rtl/sram/sky130_sram_1kbyte_1rw1r_32x256_8_model.sv" \
    "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# four field sequences, each from a random start state of every flop and SRAM word,
# and the first again in the four-state simulator
for seed in 1 2 3 4; do
    python3 "$root/tests/unit/loop_vectors.py" --seed $seed "$out/loop_fields_$seed.txt"
    "$out/obj_loop/loop_tb" +vectors="$out/loop_fields_$seed.txt" +verilator+rand+reset+2 \
        +verilator+seed+$seed > "$out/loop_tb_$seed.log" 2>&1 || true
    grep '^FIGURE' "$out/loop_tb_$seed.log"
    grep -q '^PASS loop_tb' "$out/loop_tb_$seed.log" || {
        grep -m 20 'ERROR' "$out/loop_tb_$seed.log"
        tail -3 "$out/loop_tb_$seed.log"
        exit 1
    }
done

printf '%s\n' "$root/tests/unit/loop_tb.sv" "$root/rtl/statistics.sv" "$root/rtl/loop_unit.sv" \
    "$root/rtl/serial_divider.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sram/sram_256x32.sv" \
    "$root/rtl/sram/sky130_sram_1kbyte_1rw1r_32x256_8_model.sv" \
    "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" > "$out/loop_tb.f"
"$root/tools/four_state_sim.sh" "$out" "$out/loop_tb.f" loop_tb +vectors="$out/loop_fields_1.txt" \
    > "$out/loop_tb_four_state.log" 2>&1 || true
grep -q '^PASS loop_tb' "$out/loop_tb_four_state.log" || {
    grep -m 20 -i 'error' "$out/loop_tb_four_state.log"
    exit 1
}
echo "four-state run passed"

# A winner on the boundary clock must trip the statistics assertion.
if "$out/obj_loop/loop_tb" +vectors="$out/loop_fields_1.txt" +late_winner=1 > "$out/late_winner.log" 2>&1; then
    echo "FAIL: a winner on the boundary clock was not flagged"
    exit 1
fi
grep -q 'no_winner_while_closed' "$out/late_winner.log" || {
    echo "FAIL: the late winner run failed for another reason"
    tail -5 "$out/late_winner.log"
    exit 1
}
echo "late winner flagged as expected"
echo "PASS statistics and loop unit bench"
