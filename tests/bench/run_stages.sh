#!/usr/bin/env bash
# Build the testbench with sign-off's options and run some of a design file's runs
#
#   tests/bench/run_stages.sh OUT DEFINES RUN...
#
# DEFINES is a comma-separated list such as TRIAL_TOP,REGISTER_STAGES=0. The design file is
# DESIGN when set, else designs/sinopia_trial_top.json with TRIAL_TOP and design.json without.
# Each run takes its plusargs from the design file and +period_ns from its first clock. A run
# named with plusargs of its own, such as registers+gap_first=9, takes those ahead of the
# design file's, and the first of two equal plusargs counts.
# RTL_COPY, when set, names a folder that replaces rtl/ (a copy with one change), and
# SOURCE_COPY a file that replaces tb/video_source.sv. A case of tests/cases that the design
# file does not run is run with +test=NAME.
# The script prints one line a run and exits 1 if any run fails.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
defines=$2
shift 2
runs=("$@")

design=design.json
flags=""
for define in ${defines//,/ }; do
    flags="$flags -D$define"
    [ "$define" = TRIAL_TOP ] && design=designs/sinopia_trial_top.json
done
design=${DESIGN:-$design}
period_ns=$(python3 -m model.design --design "$design" period)

rtl=$(python3 scripts/design_files.py files --design "$design")
if [ -n "${RTL_COPY:-}" ]; then
    rtl=$(for file in $rtl; do
        copy=$RTL_COPY/${file#rtl/}
        if [ -f "$copy" ]; then echo "$copy"; else echo "$file"; fi
    done)
fi
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
if [ -n "${SOURCE_COPY:-}" ]; then
    bench=${bench//tb\/video_source.sv/$SOURCE_COPY}
fi

# the same options as sign-off's bench, with the clock gate cell's model of the unit benches
mkdir -p "$out/logs"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 $flags -Itb \
    --top-module sinopia_dbc_tb -Mdir "$out/verilator" \
    $bench $rtl rtl/sram/*_model.sv tests/models/sky130_fd_sc_hd__sdlclkp_1.v \
    > "$out/logs/build.log" 2>&1 || { tail -20 "$out/logs/build.log"; exit 1; }

failed=0
for run in "${runs[@]}"; do
    log=$out/logs/${run//\//_}.log
    name=${run%%+*}
    own=${run#"$name"}
    # a case that no run of the design file names runs as +test=NAME
    if ! plusargs=$(python3 -m model.design --design "$design" plusargs "$name" 2> /dev/null); then
        if [ ! -f "tests/cases/$name.case" ]; then
            echo "no run or case named $name"
            exit 1
        fi
        plusargs="+test=$name"
    fi
    "$out/verilator/Vsinopia_dbc_tb" +verilator+seed+1 ${own//+/ +} $plusargs +period_ns=$period_ns > "$log" 2>&1 || true
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        printf '%-16s pass\n' "$run"
    else
        printf '%-16s FAIL (%s)\n' "$run" "$last"
        failed=$(( failed + 1 ))
    fi
done
[ $failed -eq 0 ]
