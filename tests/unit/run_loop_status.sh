#!/bin/sh
# Loop status bench, and two copies that must fail: bit 0 of the withdrawn step inverted, and
# TARGET bit 2 set by a field that computes no target.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/loop_status}
mkdir -p "$out"

build() {
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module loop_status_tb --Mdir "$out/obj_$1" -o loop_status_tb \
        -I"$root/rtl" -I"$root/rtl/sram" \
        "$root/tests/unit/loop_status_tb.sv" \
        "$root/rtl/statistics.sv" \
        "$2" \
        "$root/rtl/serial_divider.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/rtl/sram/sram_256x32.sv" \
        "$root/rtl/sram/sky130_sram_1kbyte_1rw1r_32x256_8_model.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v" \
        > "$out/build_$1.log" 2>&1 || { tail -20 "$out/build_$1.log"; exit 1; }
}

build design "$root/rtl/loop_unit.sv"
"$out/obj_design/loop_status_tb" +verilator+rand+reset+2 +verilator+seed+23 > "$out/design.log" 2>&1 || true
grep -q '^PASS loop_status_tb' "$out/design.log" || { grep -m 10 'ERROR\|FAIL\|Error' "$out/design.log"; tail -3 "$out/design.log"; exit 1; }
grep '^loop_status_tb' "$out/design.log"

python3 - "$root/rtl/loop_unit.sv" "$out" <<'PY'
import sys
text = open(sys.argv[1]).read()
out = sys.argv[2]

# the step loaded by a withdrawal, which is the second load of the step
load = "step_value <= 17'h10000 - {1'b0, zoom_next};"
withdraw = text.index("end else if (withdraw) begin")
at = text.index(load, withdraw)
if text.count(load) != 2 or text.index(load) > withdraw:
    sys.exit("the step loads were not found")
flipped = text[:at] + "step_value <= (17'h10000 - {1'b0, zoom_next}) ^ 17'd1;" + text[at + len(load):]
open(out + "/loop_unit_step.sv", "w").write(flipped)

# the hold arm of TARGET's load at the finish
hold = "            if (target_known) begin\n                target_status <= 16'(target);\n            end\n"
if text.count(hold) != 1:
    sys.exit("the TARGET load was not found")
stuck = text.replace(hold, hold[:-1] + " else begin\n                target_status[2] <= 1'b1;\n            end\n")
open(out + "/loop_unit_target.sv", "w").write(stuck)
PY

for copy in step target; do
    build "$copy" "$out/loop_unit_$copy.sv"
    if "$out/obj_$copy/loop_status_tb" +verilator+rand+reset+2 +verilator+seed+23 > "$out/$copy.log" 2>&1; then
        echo "FAIL: the $copy copy passed"
        exit 1
    fi
done
grep -q 'ERROR: field 4: withdrawn step' "$out/step.log" || {
    echo "FAIL: the step copy failed for another reason"
    tail -5 "$out/step.log"
    exit 1
}
echo "bit 0 of the withdrawn step inverted flagged as expected"
grep -q 'ERROR: field 1: TARGET after a field that was not good is 4' "$out/target.log" || {
    echo "FAIL: the TARGET copy failed for another reason"
    tail -5 "$out/target.log"
    exit 1
}
echo "TARGET bit 2 stuck at 1 on a field without a target flagged as expected"
echo "PASS loop status bench"
