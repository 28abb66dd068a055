#!/bin/sh
# Decimator bench, and two copies that must fail: in_line set again at a line's end (tso1 mutant
# 92), and the pair average without its rounding.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/decimator}
mkdir -p "$out"

build() {
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module decimator_tb --Mdir "$out/obj_$1" -o decimator_tb \
        -I"$root/rtl" -I"$root/rtl/sram" \
        "$root/tests/unit/decimator_tb.sv" \
        "$2" \
        "$root/rtl/clock_gate.sv" \
        "$root/rtl/sram/sram_1024x8.sv" \
        "$root/rtl/sram/sky130_sram_1kbyte_1rw1r_8x1024_8_model.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$1.log" 2>&1 || { tail -20 "$out/build_$1.log"; exit 1; }
}

# must_fail NAME MESSAGE: the copy's run fails, and on MESSAGE
must_fail() {
    if "$out/obj_$1/decimator_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$out/$1.log" 2>&1; then
        echo "FAIL: the $1 copy passed"
        exit 1
    fi
    grep -q "^FAIL decimator_tb" "$out/$1.log" && grep -q "$2" "$out/$1.log" || {
        echo "FAIL: the $1 copy failed for another reason"
        tail -5 "$out/$1.log"
        exit 1
    }
    grep "^$2" "$out/$1.log"
}

build design "$root/rtl/decimator.sv"
"$out/obj_design/decimator_tb" +verilator+rand+reset+2 +verilator+seed+11 > "$out/design.log" 2>&1 || true
grep -q '^PASS decimator_tb' "$out/design.log" || { grep -m 10 'ERROR\|FAIL\|Error' "$out/design.log"; tail -3 "$out/design.log"; exit 1; }
grep '^decimator_tb' "$out/design.log"

python3 "$root/tests/unit/survivor_copies.py" "$root/rtl" "$out" 92 > /dev/null
build in_line "$out/mutant_92/decimator.sv"
must_fail in_line "line_end high where no odd line ends"
echo "in_line set again at a line's end flagged as expected"

sed 's/{1.b0, even_left} + 9.d1;/{1'"'"'b0, even_left};/' "$root/rtl/decimator.sv" > "$out/decimator_truncated.sv"
if cmp -s "$root/rtl/decimator.sv" "$out/decimator_truncated.sv"; then
    echo "FAIL: the left average was not found"
    exit 1
fi
build truncated "$out/decimator_truncated.sv"
must_fail truncated "pixel value"
echo "average without rounding flagged as expected"
echo "PASS decimator bench"
