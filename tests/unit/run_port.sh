#!/bin/sh
# Input capture, settings and register port benches: builds, passing runs and runs that must fail.
# PORT_RTL gives another register_port.sv.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/port}
port_rtl=${PORT_RTL:-$root/rtl/register_port.sv}
mkdir -p "$out"

build() {
    top=$1
    shift
    verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
        --top-module "$top" --Mdir "$out/obj_$top" -o "$top" "$@" \
        > "$out/build_$top.log" 2>&1 || { tail -20 "$out/build_$top.log"; exit 1; }
    printf '%s\n' "$@" > "$out/$top.f"
}

# pass: the run prints its PASS line
pass() {
    top=$1
    log=$2
    shift 2
    "$out/obj_$top/$top" "$@" > "$out/$log.log" 2>&1 || true
    grep -q "^PASS $top" "$out/$log.log" || {
        grep -m 20 'ERROR' "$out/$log.log" || tail -5 "$out/$log.log"
        echo "FAIL $log"
        exit 1
    }
    grep "^PASS $top" "$out/$log.log"
}

# must_fail: a wrong expectation has to be reported
must_fail() {
    top=$1
    log=$2
    shift 2
    "$out/obj_$top/$top" "$@" > "$out/$log.log" 2>&1 || true
    if grep -q "^PASS $top" "$out/$log.log" || ! grep -q 'ERROR' "$out/$log.log"; then
        echo "FAIL $log: the bench accepted a wrong expectation"
        exit 1
    fi
    echo "$log failed as expected"
}

build input_capture_tb "$root/tests/unit/input_capture_tb.sv" "$root/rtl/input_capture.sv" \
    "$root/rtl/clock_gate.sv" "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v"

build settings_tb "$root/tests/unit/settings_tb.sv" "$root/rtl/settings.sv" \
    "$root/rtl/setting_register.sv" "$root/rtl/data_register.sv" "$root/rtl/clock_gate.sv" \
    "$root/tests/models/sky130_fd_sc_hd__sdlclkp_1.v"

build register_port_tb "$root/tests/unit/register_port_tb.sv" "$port_rtl" \
    "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv"

build register_port_reset_tb "$root/tests/unit/register_port_reset_tb.sv" "$port_rtl" \
    "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv"

pass input_capture_tb input_capture
pass settings_tb settings
pass register_port_tb register_port_40ns
pass register_port_tb register_port_25ns +reg_period=25

# acknowledged once across resets, at the block's clk and the speed grade's
for clk_period in 12.2436 10.7744; do
    for reg_period in 25 28.5 32 36 40; do
        for seed in 1 2 3; do
            pass register_port_reset_tb "register_port_reset_${clk_period}_${reg_period}_$seed" \
                +clk_period=$clk_period +reg_period=$reg_period +seed=$seed
        done
    done
done

must_fail input_capture_tb input_capture_wrong_delay +boundary_delay=255
must_fail settings_tb settings_wrong_id +block_id=5DBD
must_fail register_port_tb register_port_short_limit +ack_limit=5
must_fail register_port_tb register_port_short_reset +clk_reset_min=1

# Without either record of the acknowledge the port makes a request again after a reset, as
# release 2.0's did, so the reset handshake bench must fail on each copy.
without_record() {
    name=$1
    pattern=$2
    copy=$out/$name
    mkdir -p "$copy"
    sed "$pattern" "$port_rtl" > "$copy/register_port.sv"
    if cmp -s "$port_rtl" "$copy/register_port.sv"; then
        echo "FAIL $name: the acknowledge record was not found"
        exit 1
    fi
    (
        out=$copy
        build register_port_reset_tb "$root/tests/unit/register_port_reset_tb.sv" "$copy/register_port.sv" \
            "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv"
        must_fail register_port_reset_tb "$name"
        grep -m 2 'ERROR' "$out/$name.log"
        grep 'runs with errors' "$out/$name.log"
    )
}

without_record register_port_without_served 's/ & ~served;$/;/'
without_record register_port_without_acknowledged 's/ & ~acknowledged_seen & / \& /'

# four-state runs: every flop starts unknown
for top in input_capture_tb settings_tb register_port_tb; do
    "$root/tools/four_state_sim.sh" "$out" "$out/$top.f" "$top" \
        > "$out/${top}_four_state.log" 2>&1 || true
    grep -q "^PASS $top" "$out/${top}_four_state.log" || {
        grep -m 20 -i 'error' "$out/${top}_four_state.log" || tail -5 "$out/${top}_four_state.log"
        echo "FAIL $top in four states"
        exit 1
    }
    echo "$top passed in four states"
done

echo "PASS input capture, settings and register port benches"
