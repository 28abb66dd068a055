#!/bin/sh
# Unit benches that kill four control-draw survivors of the trial top's run tso1 and survivor 4
# of the speed grade's draw, each run on the RTL, where it must pass, and on its mutant copy from
# survivor_copies.py, where it must fail on the expected check.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/survivors/unit}
mkdir -p "$out"

python3 "$root/tests/unit/survivor_copies.py" "$root/rtl" "$out" 4 93 95 109 111 > /dev/null

verilate() {
    name=$1
    top=$2
    shift 2
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module "$top" --Mdir "$out/obj_$name" -o "$top" -I"$root/rtl" -I"$root/rtl/sram" "$@" \
        > "$out/build_$name.log" 2>&1 || { tail -20 "$out/build_$name.log"; exit 1; }
}

# passes NAME TOP ARGS..: the run on the RTL prints its PASS line
passes() {
    name=$1
    top=$2
    shift 2
    "$out/obj_$name/$top" "$@" > "$out/$name.log" 2>&1 || true
    grep -q "^PASS $top" "$out/$name.log" || {
        grep -m 10 'ERROR\|Error' "$out/$name.log" || tail -5 "$out/$name.log"
        echo "FAIL: $top on the RTL"
        exit 1
    }
    echo "$name: passed"
}

# fails NAME TOP MESSAGE ARGS..: the run on a mutant copy prints no PASS line, and MESSAGE is among
# its errors
fails() {
    name=$1
    top=$2
    message=$3
    shift 3
    "$out/obj_$name/$top" "$@" > "$out/$name.log" 2>&1 || true
    if grep -q "^PASS $top" "$out/$name.log"; then
        echo "FAIL: $top passed on $name"
        exit 1
    fi
    grep -q "$message" "$out/$name.log" || {
        tail -5 "$out/$name.log"
        echo "FAIL: $top failed on $name for another reason"
        exit 1
    }
    echo "$name: failed as expected, $(grep -c "$message" "$out/$name.log") times: $(grep -m 1 "$message" "$out/$name.log")"
}

# 93: statistics state never reset. The loop bench's reset in vertical blanking comes while the
# statistics unit fills bank 1, so the copy fills bank 0 on top of the field before.
statistics() {
    verilate "$1" loop_tb "$root/tests/unit/loop_tb.sv" "$2" "$root/rtl/loop_unit.sv" \
        "$root/rtl/serial_divider.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sram/sram_256x32.sv" \
        "$root/rtl/sram/sky130_sram_1kbyte_1rw1r_32x256_8_model.sv" "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
}
python3 "$root/tests/unit/loop_vectors.py" --seed 1 "$out/loop_fields_1.txt" > /dev/null
statistics design_93 "$root/rtl/statistics.sv"
statistics mutant_93 "$out/mutant_93/statistics.sv"
passes design_93 loop_tb +vectors="$out/loop_fields_1.txt" +verilator+rand+reset+2 +verilator+seed+1
fails mutant_93 loop_tb 'ERROR: field [0-9]*: winners is' +vectors="$out/loop_fields_1.txt" \
    +verilator+rand+reset+2 +verilator+seed+1

# 95: EDGE_NEAR never written. The settings bench writes every setting and reads it back.
settings() {
    verilate "$1" settings_tb "$root/tests/unit/settings_tb.sv" "$2" "$root/rtl/setting_register.sv" \
        "$root/rtl/data_register.sv" "$root/rtl/clock_gate.sv" "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
}
settings design_95 "$root/rtl/settings.sv"
settings mutant_95 "$out/mutant_95/settings.sv"
passes design_95 settings_tb
fails mutant_95 settings_tb 'ERROR active output of 0x0c is 0x0000'

# 109: the chroma type term of the filters' flag inverted. The filters' gates stay open on quiet
# clocks. The copy runs to the end, so that the log also shows that no filter register and no
# output differs.
resampler() {
    verilate "$1" resampler_tb -GLUMA_TAPS=8 "$root/rtl/resampler_coefficients.sv" "$root/tests/unit/resampler_tb.sv" \
        "$root/rtl/flag_segment.sv" "$root/rtl/flag_delay.sv" "$2" "$root/rtl/polyphase_filter.sv" \
        "$root/tests/unit/polyphase_filter_reference.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sram/sram_512x32.sv" \
        "$root/rtl/sram/sky130_sram_2kbyte_1rw1r_32x512_8_model.sv" "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
}
resampler design_109 "$root/rtl/resampler.sv"
resampler mutant_109 "$out/mutant_109/resampler.sv"
passes design_109 resampler_tb +verilator+rand+reset+2 +verilator+seed+5 +seed=8
fails mutant_109 resampler_tb 'a filter gate is open after' \
    +verilator+rand+reset+2 +verilator+seed+5 +seed=8 +verilator+error+limit+1000000
if grep -v 'filter gate is open' "$out/mutant_109.log" | grep -q 'Assertion failed in resampler_tb: '; then
    grep -v 'filter gate is open' "$out/mutant_109.log" | grep -m 5 'Assertion failed'
    echo "FAIL: the 109 copy changed more than the filter gates"
    exit 1
fi

# 111: h_stage[0] inverted in the timing gate's flag of segment 8. The gate is open on quiet
# clocks, and the taps stay right.
flags() {
    verilate "$1" flag_delay_tb "$root/tests/unit/flag_delay_tb.sv" "$2" "$3" "$root/rtl/clock_gate.sv" \
        "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v"
}
flags design_111 "$root/rtl/flag_segment.sv" "$root/rtl/flag_delay.sv"
flags mutant_111 "$out/mutant_111/flag_segment.sv" "$out/mutant_111/flag_delay.sv"
passes design_111 flag_delay_tb +verilator+rand+reset+2 +verilator+seed+3
fails mutant_111 flag_delay_tb 'FAIL flag_delay_tb: 0 clocks with wrong taps' +verilator+rand+reset+2 +verilator+seed+3

# 4 (grade): the first stage of the request synchronizer never reset. A request held through
# rst_n is taken one clk cycle early, which moves reg_ack one reg_clk edge early when a reg_clk
# edge falls between clk edges 5 and 6 after the release. The port bench runs at the grade's
# clocks as its testbench gives them, and only the exact-edge check may fail on the copy.
port() {
    verilate "$1" register_port_tb "$root/tests/unit/register_port_tb.sv" "$2" "$3" "$root/rtl/reset_sync.sv"
}
port design_4 "$root/rtl/register_port.sv" "$root/rtl/sync_2ff.sv"
port mutant_4 "$out/mutant_4/register_port.sv" "$out/mutant_4/sync_2ff.sv"
passes design_4 register_port_tb +clk_period=10.7744 +reg_phase=30.907
fails mutant_4 register_port_tb 'held request: reg_ack rose on reg_clk edge 2 after the done flag' \
    +clk_period=10.7744 +reg_phase=30.907
if grep 'ERROR' "$out/mutant_4.log" | grep -v -q 'held request: reg_ack rose on reg_clk edge 2 '; then
    grep 'ERROR' "$out/mutant_4.log" | grep -v -m 5 'held request: reg_ack rose on reg_clk edge 2 '
    echo "FAIL: the 4 copy failed another check"
    exit 1
fi

echo "PASS survivor benches"
