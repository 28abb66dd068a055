#!/bin/sh
# Builds the estimator unit bench and runs it on every estimator case.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/estimator/bench
mkdir -p "$out"
cd "$root"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --build-jobs 8 \
    -Irtl -Irtl/sram --top-module estimator_tb -Mdir "$out/obj" -o estimator_tb \
    tests/unit/estimator_tb.sv rtl/estimator.sv rtl/decimator.sv rtl/matcher.sv rtl/winner.sv \
    rtl/clock_gate.sv rtl/sram/sram_1024x8.sv rtl/sram/sram_512x32.sv \
    rtl/sram/sky130_sram_1kbyte_1rw1r_8x1024_8_model.sv rtl/sram/sky130_sram_2kbyte_1rw1r_32x512_8_model.sv \
    tests/models/sky130_fd_sc_hd__sdlclkp_1.v > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; exit 1; }

status=0
for case in tests/cases/estimator_*.fields; do
    name=$(basename "$case" .fields)
    python3 tests/unit/estimator_vectors.py "$case" "$out/$name"
    seed=$(( $(printf "%s" "$name" | cksum | cut -d" " -f1) % 100000 + 1 ))
    if "$out/obj/estimator_tb" +stimulus="$out/$name/stimulus.txt" +expect="$out/$name/expect.txt" \
        +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/$name/run.log" 2>&1; then
        echo "$name: $(tail -2 "$out/$name/run.log" | head -1)"
    else
        echo "$name: FAIL"
        tail -20 "$out/$name/run.log"
        status=1
    fi
done
exit $status
