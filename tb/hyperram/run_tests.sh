#!/usr/bin/env bash
# HyperRAM unit tests: lint, synthesis, placement, device model checks, port testbench
# Usage: tb/hyperram/run_tests.sh OUT_DIR [SEED]
set -u

out=${1:?output directory}
seed=${2:-1}
mkdir -p "$out"

rtl="rtl/block_ram.sv rtl/reset_branch.sv rtl/hyperram_capture.sv rtl/hyperram_phy.sv rtl/hyperram_ctrl.sv"
verilate="verilator --binary --timing -j 0 --timescale 1ns/1ps -Wno-ZERODLY -y sim/ecp5"
passed=0
failed=0

result() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2 (see $3)"
    fi
}

# run NAME LOG COMMAND...: passes when the command succeeds and prints PASS
run() {
    local name=$1 log=$2
    shift 2
    "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"
    result $? "$name" "$log"
}

# lint and synthesis
verilator --lint-only -Wall --timescale 1ns/1ps -Isim/ecp5 -y sim/ecp5 --top-module hyperram_ctrl \
    tb/hyperram/lint.vlt $rtl > "$out/lint.log" 2>&1
result $? "lint" "$out/lint.log"

yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -v sim/ecp5/DP16KD.v $rtl --top hyperram_ctrl;
          hierarchy -check -top hyperram_ctrl;
          synth_ecp5 -top hyperram_ctrl -nowidelut;
          tee -o $out/synth_stat.txt stat" > "$out/synth.log" 2>&1
status=$?
for cell in "18 DELAYF" "18 IDDRX1F" "22 ODDRX1F" "18 \$_TBUF_"; do
    awk -v count="${cell% *}" -v name="${cell#* }" '$1 == count && $2 == name { found = 1 }
        END { exit !found }' "$out/synth_stat.txt" 2>/dev/null || status=1
done
result $status "synthesis maps the I/O cells" "$out/synth.log"

# the PHY placed at the port 0 pins of the board, timed at 150 MHz
grep -E '"(osc_25m|reset_n|qspi_sck|host_irq_n|hr0_[a-z_]*(\[[0-9]+\])?)"' constraints/daloa.lpf \
    | grep -v FREQUENCY > "$out/port0.lpf"
yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v -v sim/ecp5/DP16KD.v $rtl tb/hyperram/place_top.sv \
              --top hyperram_place_top;
          synth_ecp5 -top hyperram_place_top -nowidelut -json $out/place_top.json" > "$out/place_synth.log" 2>&1 &&
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/place_top.json" --lpf "$out/port0.lpf" \
    --freq 150 --placer static --seed 1 -l "$out/place.log" > /dev/null 2>&1 &&
grep -Eq "IOLOGIC: +20/" "$out/place.log"
result $? "PHY at the port 0 pins at 150 MHz" "$out/place.log"

# builds
$verilate --top-module model_tb -Mdir "$out/obj_model" -o model_tb \
    tb/common/hyperram_model.sv tb/hyperram/model_tb.sv > "$out/build_model.log" 2>&1
result $? "build model_tb" "$out/build_model.log"
$verilate --top-module hyperram_tb -Mdir "$out/obj_tb" -o hyperram_tb \
    tb/common/hyperram_model.sv $rtl tb/hyperram/hyperram_tb.sv > "$out/build_tb.log" 2>&1
result $? "build hyperram_tb" "$out/build_tb.log"
$verilate --top-module hyperram_tb -Mdir "$out/obj_fault" -o hyperram_tb -GCS_HIGH_CLOCKS=5 \
    tb/common/hyperram_model.sv $rtl tb/hyperram/hyperram_tb.sv > "$out/build_fault.log" 2>&1
result $? "build hyperram_tb with CS high for 5 clocks" "$out/build_fault.log"

# device model on its own, every planted violation must be counted
run "model checks" "$out/model_checks.log" \
    "$out/obj_model/model_tb" +verilator+seed+"$seed" +verilator+error+limit+1000

# calibration over clock-to-out times of both devices, in ns
for pair in "3.0 3.0" "1.0 5.5" "5.5 1.0" "2.2 3.7" "4.4 1.7" "1.3 2.9"; do
    set -- $pair
    run "calibrate tCKD $1/$2 ns" "$out/calibrate_$1_$2.log" \
        "$out/obj_tb/hyperram_tb" +verilator+seed+"$seed" +test=calibrate +ckd_a="$1" +ckd_b="$2" +skew=0.15
done

for pair in "1.2 4.9" "4.1 2.6"; do
    set -- $pair
    run "traffic tCKD $1/$2 ns" "$out/traffic_$1_$2.log" \
        "$out/obj_tb/hyperram_tb" +verilator+seed+"$seed" +test=traffic +ckd_a="$1" +ckd_b="$2" +skew=0.15
done

# Every power-up must calibrate at the first attempt whatever RWDS does in
# its invalid window. Near tCKD 3.6 ns tap 64 samples inside that window.
once() {
    local name=$1 log=$2
    shift 2
    run "$name" "$log" "$out/obj_tb/hyperram_tb" +verilator+seed+"$seed" +test=calibrate_once +skew=0.15 "$@"
    grep -h "power-ups calibrated" "$log" | sed 's/^/    /'
}

once "calibrate once tCKD 3.60/3.65 ns, random window, 16 power-ups" "$out/once_random.log" \
    +ckd_a=3.60 +ckd_b=3.65 +rwds_window=random +power_ups=16
once "calibrate once tCKD 3.60/3.65 ns, RWDS low in the window, 8 power-ups" "$out/once_low.log" \
    +ckd_a=3.60 +ckd_b=3.65 +rwds_window=low +power_ups=8
once "calibrate once over tCKD 1.0 to 5.5 ns in 0.05 ns steps, RWDS low in the window" "$out/sweep_low.log" \
    +ckd_a=1.0 +ckd_b=5.5 +ckd_step=0.05 +points=91 +rwds_window=low
once "calibrate once over tCKD 1.0 to 5.5 ns in 0.1 ns steps, random window" "$out/sweep_random.log" \
    +ckd_a=1.0 +ckd_b=5.5 +ckd_step=0.1 +points=46 +rwds_window=random

run "read before write" "$out/priority.log" \
    "$out/obj_tb/hyperram_tb" +verilator+seed+"$seed" +test=priority +ckd_a=2.5 +ckd_b=3.5
run "memory reset in a burst" "$out/reset.log" \
    "$out/obj_tb/hyperram_tb" +verilator+seed+"$seed" +test=reset +ckd_a=1.8 +ckd_b=5.1 +skew=0.15
run "short CS high reported" "$out/fault_cs_high.log" \
    "$out/obj_fault/hyperram_tb" +verilator+seed+"$seed" +verilator+error+limit+100000 +test=fault_cs_high

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
