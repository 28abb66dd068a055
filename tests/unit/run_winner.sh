#!/bin/sh
# Winner bench, and a copy with bit 1 of a left neighbour's SAD stuck at 1 in each lane, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/winner}
mkdir -p "$out"

build() {
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module winner_tb --Mdir "$out/obj_$1" -o winner_tb \
        "$root/tests/unit/winner_tb.sv" "$2" \
        "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$1.log" 2>&1 || { tail -20 "$out/build_$1.log"; exit 1; }
}

build design "$root/rtl/winner.sv"
"$out/obj_design/winner_tb" +verilator+rand+reset+2 +verilator+seed+17 > "$out/design.log" 2>&1 || true
grep -q '^PASS winner_tb' "$out/design.log" || { grep -m 10 'ERROR\|FAIL\|Error' "$out/design.log"; tail -3 "$out/design.log"; exit 1; }
grep '^winner_tb' "$out/design.log"

# The lane of the stuck bit comes from +lane=, so that one build serves all three lanes. Synthesis
# reads sad[2] into the lowest 16 bits of the array, so its bit 1 is lane 2's.
python3 - "$root/rtl/winner.sv" "$out/winner_stuck.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "left_neighbour <= sad[lane];"
if text.count(old) != 1:
    sys.exit("the left neighbour's load was not found")
text = text.replace(old, "left_neighbour <= lane == stuck_lane ? sad[lane] | 16'd2 : sad[lane];")
text = text.replace("    // candidates of this clock\n",
                    "    int stuck_lane;\n\n    initial begin\n"
                    "        if (!$value$plusargs(\"lane=%d\", stuck_lane)) begin\n"
                    "            stuck_lane = 2;\n        end\n    end\n\n"
                    "    // candidates of this clock\n", 1)
open(sys.argv[2], "w").write(text)
PY
grep -q 'stuck_lane = 2' "$out/winner_stuck.sv" || { echo "FAIL: the stuck copy was not made"; exit 1; }
build stuck "$out/winner_stuck.sv"
for lane in 0 1 2; do
    if "$out/obj_stuck/winner_tb" +verilator+rand+reset+2 +verilator+seed+17 +lane=$lane > "$out/stuck_$lane.log" 2>&1; then
        echo "FAIL: left neighbour bit 1 stuck at 1 in lane $lane passed"
        exit 1
    fi
    grep -q 'ERROR: block [0-9]*: region' "$out/stuck_$lane.log" || {
        echo "FAIL: the stuck copy in lane $lane failed for another reason"
        tail -5 "$out/stuck_$lane.log"
        exit 1
    }
    echo "left neighbour bit 1 stuck at 1 in lane $lane flagged as expected ($(grep -c '^ERROR' "$out/stuck_$lane.log") errors shown)"
done
echo "PASS winner bench"
