#!/bin/sh
# Matcher bench, and a copy with bit 1 of the left pixel inverted in one difference unit's
# subtraction, tried in each of the 24 units, which must fail in every one.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/matcher}
mkdir -p "$out"

build() {
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module matcher_tb --Mdir "$out/obj_$1" -o matcher_tb \
        -I"$root/rtl" -I"$root/rtl/sram" \
        "$root/tests/unit/matcher_tb.sv" "$2" \
        "$root/rtl/clock_gate.sv" \
        "$root/rtl/sram/sram_512x32.sv" \
        "$root/rtl/sram/sky130_sram_2kbyte_1rw1r_32x512_8_model.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$1.log" 2>&1 || { tail -20 "$out/build_$1.log"; exit 1; }
}

build design "$root/rtl/matcher.sv"
"$out/obj_design/matcher_tb" +verilator+rand+reset+2 +verilator+seed+19 > "$out/design.log" 2>&1 || true
grep -q '^PASS matcher_tb' "$out/design.log" || { grep -m 10 'ERROR\|FAIL\|Error' "$out/design.log"; tail -3 "$out/design.log"; exit 1; }
grep '^matcher_tb' "$out/design.log"

# Only the a - b of the chosen unit's differences sees the inverted bit; its comparison and the
# texture step keep the true pixel. The unit comes from +unit=, so that one build serves all.
python3 - "$root/rtl/matcher.sv" "$out/matcher_flipped.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "differences[u] <= distance(current_left, process_b ? window[u+UNITS] : window[u]);"
if text.count(old) != 1:
    sys.exit("the difference units were not found")
new = ("differences[u] <= u == flipped_unit\n"
       "                ? distance_flipped(current_left, process_b ? window[u+UNITS] : window[u])\n"
       "                : distance(current_left, process_b ? window[u+UNITS] : window[u]);")
text = text.replace(old, new)
anchor = "    clock_gate u_difference_gate (\n"
extra = ("    function automatic logic [7:0] distance_flipped(input logic [7:0] a, input logic [7:0] b);\n"
         "        return a > b ? (a ^ 8'd2) - b : b - a;\n"
         "    endfunction\n\n"
         "    int flipped_unit;\n\n"
         "    initial begin\n"
         "        if (!$value$plusargs(\"unit=%d\", flipped_unit)) begin\n"
         "            flipped_unit = 0;\n"
         "        end\n"
         "    end\n\n")
if text.count(anchor) != 1:
    sys.exit("the difference gate was not found")
text = text.replace(anchor, extra + anchor)
open(sys.argv[2], "w").write(text)
PY
build flipped "$out/matcher_flipped.sv"
unit=0
while [ $unit -lt 24 ]; do
    if "$out/obj_flipped/matcher_tb" +verilator+rand+reset+2 +verilator+seed+19 +unit=$unit > "$out/flipped_$unit.log" 2>&1; then
        echo "FAIL: bit 1 of the left pixel inverted in unit $unit passed"
        exit 1
    fi
    grep -q 'ERROR: block [0-9]* pass [0-9] index [0-9]*: SAD' "$out/flipped_$unit.log" || {
        echo "FAIL: the copy with unit $unit flipped failed for another reason"
        tail -5 "$out/flipped_$unit.log"
        exit 1
    }
    unit=$((unit + 1))
done
echo "left pixel bit 1 inverted in a - b flagged as expected in all 24 units"
echo "PASS matcher bench"
