#!/bin/sh
# Serial divider bench: a passing run, and a copy with bit 1 of the held divisor stuck at 0 that must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/divider}
mkdir -p "$out"

build() {
    verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-DECLFILENAME \
        --top-module divider_tb --Mdir "$out/obj_$1" -o divider_tb \
        "$root/tests/unit/divider_tb.sv" "$2" "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" > "$out/build_$1.log" 2>&1 \
        || { tail -20 "$out/build_$1.log"; exit 1; }
}

build good "$root/rtl/serial_divider.sv"
"$out/obj_good/divider_tb" +seed=1 > "$out/good.log" 2>&1 || true
grep -q '^PASS divider_tb' "$out/good.log" || { grep -m 10 'ERROR\|FAIL' "$out/good.log"; tail -3 "$out/good.log"; exit 1; }
grep '^PASS' "$out/good.log"

sed 's/held_divisor <= divisor;/held_divisor <= divisor \& ~11'"'"'d2;/' "$root/rtl/serial_divider.sv" > "$out/serial_divider_bit1.sv"
grep -q "divisor & ~11'd2" "$out/serial_divider_bit1.sv" || { echo "FAIL: the faulty copy was not made"; exit 1; }
build bit1 "$out/serial_divider_bit1.sv"
"$out/obj_bit1/divider_tb" +seed=1 > "$out/bit1.log" 2>&1 || true
grep -q '^FAIL divider_tb' "$out/bit1.log" || { echo "FAIL: a held divisor with bit 1 stuck at 0 was not flagged"; exit 1; }
echo "divisor bit 1 stuck at 0 flagged as expected"
echo "PASS divider bench"
