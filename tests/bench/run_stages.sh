#!/usr/bin/env bash
# Build the testbench at one register-stage setting and run some of its cases
#
#   tests/bench/run_stages.sh OUT DEFINES CASE...
#
# DEFINES is a comma-separated list such as TRIAL_TOP,REGISTER_STAGES=0. With
# TRIAL_TOP the RTL is that of designs/sinopia_trial_top.json, else design.json.
# RTL_COPY, when set, names a folder that replaces rtl/ (a copy with one change).
# The script prints one line a run and exits 1 if any run fails.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
defines=$2
shift 2
tests=("$@")
period_ns=12.2436

design=design.json
flags=""
for define in ${defines//,/ }; do
    flags="$flags -D$define"
    [ "$define" = TRIAL_TOP ] && design=designs/sinopia_trial_top.json
done

rtl=$(python3 scripts/design_files.py files --design "$design")
if [ -n "${RTL_COPY:-}" ]; then
    rtl=$(for file in $rtl; do
        copy=$RTL_COPY/${file#rtl/}
        if [ -f "$copy" ]; then echo "$copy"; else echo "$file"; fi
    done)
fi
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")

# the same options as sign-off's bench, with the clock gate cell's model of the unit benches
mkdir -p "$out/logs"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 $flags -Itb \
    --top-module sinopia_dbc_tb -Mdir "$out/verilator" \
    $bench $rtl rtl/sram/*_model.sv tests/models/sky130_fd_sc_hd__sdlclkp_1.v \
    > "$out/logs/build.log" 2>&1 || { tail -20 "$out/logs/build.log"; exit 1; }

failed=0
for test in "${tests[@]}"; do
    log=$out/logs/$test.log
    "$out/verilator/Vsinopia_dbc_tb" +verilator+seed+1 +test="$test" +period_ns=$period_ns > "$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        printf '%-16s pass\n' "$test"
    else
        printf '%-16s FAIL (%s)\n' "$test" "$last"
        failed=$(( failed + 1 ))
    fi
done
[ $failed -eq 0 ]
