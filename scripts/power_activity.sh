#!/usr/bin/env bash
# SAIF of one bench run on a gate netlist: power_activity.sh NETLIST OUT_DIR [TEST]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
out=$2
test=${3:-workload}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
threads=${POWER_THREADS:-4}

[ -f "$netlist" ] || { echo "no netlist $netlist"; exit 1; }
models=$(ls rtl/sram/*_model.sv)
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)

mkdir -p "$out"
verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -j "$threads" --output-split-cfuncs 1000 \
    -DFUNCTIONAL -DUNIT_DELAY= -Itb --top-module sinopia_dbc_tb -Mdir "$out/verilator" \
    $bench scripts/power_dump.sv "$netlist" $models $kit/primitives.v $kit/sky130_fd_sc_hd.v \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/verilator/Vsinopia_dbc_tb" +test=$test +cases=tests/cases +period_ns=12.2436 \
    +saif="$out/$test.saif" > "$out/$test.log" 2>&1 || true
last=$(grep -v '^- ' "$out/$test.log" | tail -n 1)
grep '^FIGURE\|^NOTE: .* clk cycles' "$out/$test.log" || true
[ "$last" = "BENCH PASS" ] || { echo "bench run $test on $netlist: $last"; exit 1; }
[ -s "$out/$test.saif" ] || { echo "no activity written"; exit 1; }
echo "activity: $out/$test.saif"
