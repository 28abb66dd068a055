#!/bin/sh
# Builds the estimator unit bench and runs it on every estimator case, those with gaps at one gap
# in 11 and in 5.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/estimator/bench}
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
        echo "$name: PASS, $(grep -h "worst drain" "$out/$name/run.log" | sed "s/estimator_tb: //")"
    else
        echo "$name: FAIL"
        tail -20 "$out/$name/run.log"
        status=1
    fi

    # A raster with gaps runs again at one gap in 5, with the first gap after each pixel of the
    # decimator's group of four.
    if [ "$(awk 'NR == 1 { print $5 }' "$out/$name/stimulus.txt")" != 0 ]; then
        for first in 1 2 3 4; do
            log=$out/$name/run_5_$first.log
            if "$out/obj/estimator_tb" +stimulus="$out/$name/stimulus.txt" +expect="$out/$name/expect.txt" \
                +gap_cycle=5 +gap_first=$first +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1; then
                echo "$name, one gap in 5 after pixel $first: PASS, $(grep -h "worst drain" "$log" | sed "s/estimator_tb: //")"
            else
                echo "$name, one gap in 5 after pixel $first: FAIL"
                tail -20 "$log"
                status=1
            fi
        done
    fi
done

# The bench must reject a wrong histogram and a late drain.
bad=$out/estimator_small
awk 'NR == 1 { $1 = $1 + 1 } { print }' "$bad/expect.txt" > "$bad/expect_wrong.txt"
if "$out/obj/estimator_tb" +stimulus="$bad/stimulus.txt" +expect="$bad/expect_wrong.txt" > "$bad/wrong.log" 2>&1; then
    echo "estimator_small with a wrong histogram: passed, which it must not"
    status=1
else
    echo "estimator_small with a wrong histogram: rejected"
fi
if "$out/obj/estimator_tb" +stimulus="$bad/stimulus.txt" +expect="$bad/expect.txt" +late_drain > "$bad/late.log" 2>&1; then
    echo "estimator_small with a late drain: passed, which it must not"
    status=1
elif grep -q "still busy 256 clocks" "$bad/late.log"; then
    echo "estimator_small with a late drain: rejected by the drain assertion"
else
    echo "estimator_small with a late drain: failed, but not by the drain assertion"
    status=1
fi
exit $status
