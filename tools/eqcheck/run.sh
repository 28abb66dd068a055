#!/bin/bash
# Equivalence of a gate netlist with the RTL: tools/eqcheck/run.sh NETLIST STAGES_DIR WORK_DIR
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
design=${DESIGN_JSON:-design.json}
top=$(python3 scripts/design_files.py top --design "$design")
files=$(python3 scripts/design_files.py files --design "$design")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams=$(realpath build/sram_views)
libs="$cells $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $srams/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

# A netlist older than any RTL file cannot be proved against it
for file in $files; do
    if [ "$file" -nt "$netlist" ]; then
        echo "EQUIVALENCE FAIL: $file is newer than $netlist; synthesize again"
        exit 1
    fi
done

# eqcheck refuses paths through the build link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"

parameters=()
if [ -n "${LUMA_TAPS:-}" ]; then
    parameters=(-G "LUMA_TAPS=$LUMA_TAPS")
fi
for name in $(python3 scripts/design_files.py defines --design "$design"); do
    parameters+=(-D "$name")
done
lib_words=()
for lib in $libs; do
    lib_words+=(--lib "$lib")
done

# Reference without the scan outputs, which the RTL ties low and layout rewires
gatesyn ref --top "$top" "${lib_words[@]}" "${parameters[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1
python3 tools/eqcheck/remove_ports.py "$netlist" "$work/in/net.v" --top "$top" --port scan_out
cp -r "$(realpath "$stages")" "$work/in/stages"

lib_list=$(echo $libs | sed 's/ /, /g')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$lib_list]
registers: paired
golden_x: free
coarse_cells: true
clock: [clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
hints: [in/stages]
threads: ${EQCHECK_THREADS:-8}
budget_wall_s: ${EQCHECK_WALL_S:-3600}
report_json: report.json
log_file: eqcheck.log
JOB

# Registers are paired by name, so every register's next state is proved, the multiplier
# products included, which the sign-off RTL check leaves to random cycles.
# Two clocks need control_rule off, so glitches and crossings are left to the crossing check.
# Only exit 0 is a proof; 2 means no answer, which can hide a real difference.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -eq 0 ]; then
    python3 -c 'import json, sys; r = json.load(open(sys.argv[1]))["registers"]; print("registers paired:", r["paired"], "unpaired:", r["unpaired"])' report.json
fi
if [ $status -ne 0 ]; then
    echo "EQUIVALENCE FAIL: eqcheck exit $status ($work/run.log)"
    exit 1
fi
echo "EQUIVALENCE PASS: $netlist"
