#!/bin/sh
threads=8
claim=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --threads) threads=$2; shift 2 ;;
        --release) claim=release; shift ;;
        *) break ;;
    esac
done
job=$1
inputs=$2
shift 2

# RTL AGAINST A NETLIST
rtl_designs() {
    echo "input_paths:"
    echo "  - ['$inputs/reference.v', '$inputs/reference.v.boxes']"
    echo "  - ['$inputs/layout.v', '$inputs/reference.v.boxes']"
}

rtl_claim() {
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'cfg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"
    echo "reset_cycles: 4"
    echo "hints: ['$inputs/stages']"
    budget=1500
}

# RELEASED NETLIST AGAINST A CHANGED ONE
release_designs() {
    echo "input_paths: ['$inputs/release.v', '$inputs/layout.v']"
}

# Both designs are compared after the reset, and the registers are free, because the changed
# operand B registers hold other values than release 1.2's in cycles that no output sees. No
# port takes a transfer while its logic is in reset, so nothing is left out before the four
# ticks end. The change adds no logic on clocks or resets, so the control rule is off as in the
# RTL proof. scan_en is held at 0 because the claim is the functional one; the chains are left to
# the shift simulation.
release_claim() {
    echo "mode: reset"
    echo "registers: free"
    echo "clock: ['core_clk', 'cfg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"
    echo "reset_cycles: 4"
    budget=600
}

{
    ${claim}_designs
    echo "verilog_design1_top: 'suleja_cas'"
    echo "verilog_design2_top: 'suleja_cas'"
    printf "liberty_files: ["
    separator=""
    for lib in "$@"; do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
    echo "]"
    ${claim}_claim
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$job"
