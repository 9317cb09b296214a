#!/bin/sh
job=$1
inputs=$2
shift 2

{
    echo "input_paths:"
    echo "  - ['$inputs/reference.v', '$inputs/reference.v.boxes']"
    echo "  - ['$inputs/layout.v', '$inputs/reference.v.boxes']"
    echo "verilog_design1_top: 'suleja_cas'"
    echo "verilog_design2_top: 'suleja_cas'"
    printf "liberty_files: ["
    separator=""
    for lib in "$@"; do printf "%s'%s'" "$separator" "$lib"; separator=", "; done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'cfg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {core_rst_n: 0, cfg_rst_n: 0}"
    echo "reset_cycles: 4"
    echo "hints: ['$inputs/stages']"
    echo "threads: 8"
    echo "budget_wall_s: 1500"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$job"
