#!/usr/bin/env bash
# Build the testbench in Verilator and run a design file's runs (all, or those named)
set -euo pipefail
cd "$(dirname "$0")/.."

design=${DESIGN_JSON:-design.json}
out=${BENCH_OUT:-build/bench}
cases=${BENCH_CASES:-tests/cases}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
period_ns=$(python3 -m model.design --design "$design" period)
read -r -a tests <<< "$(python3 -m model.design --design "$design" runs)"
if [ $# -gt 0 ]; then
    tests=("$@")
fi

rtl=$(python3 scripts/design_files.py files --design "$design")
models=$(ls rtl/sram/*_model.sv)
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
includes=""
for folder in $(python3 scripts/design_files.py inc --design "$design") \
              $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["inc"]))' "$design"); do
    includes="$includes -I$folder"
done
defines=""
for name in $(python3 scripts/design_files.py defines --design "$design"); do
    defines="$defines -D$name"
done

# The clock gate wrapper instantiates a kit cell, so the kit's functional models come in as a library.
mkdir -p $out/logs
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -DFUNCTIONAL -DUNIT_DELAY= $includes $defines \
    --top-module sinopia_dbc_tb -Mdir $out/verilator \
    $bench $rtl $models -v $kit/primitives.v -v $kit/sky130_fd_sc_hd.v \
    > $out/logs/build.log 2>&1 || { tail -20 $out/logs/build.log; exit 1; }

failed=0
total=0
printf '%-16s %8s  %s\n' run seconds result
for test in "${tests[@]}"; do
    log=$out/logs/$test.log
    plusargs=$(python3 -m model.design --design "$design" plusargs "$test")
    start=$(date +%s%N)
    $out/verilator/Vsinopia_dbc_tb +cases=$cases $plusargs +period_ns=$period_ns > "$log" 2>&1 || true
    elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
    total=$(( total + elapsed ))

    # Verilator's own report follows the bench's last line
    last=$(grep -v '^- ' "$log" | tail -n 1)
    result=$last
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        failed=$(( failed + 1 ))
        result="FAIL ($last)"
    fi
    printf '%-16s %8.2f  %s\n' "$test" "$(echo "$elapsed / 1000" | bc -l)" "$result"
done
printf '%-16s %8.2f\n' total "$(echo "$total / 1000" | bc -l)"

passed=$(( ${#tests[@]} - failed ))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
