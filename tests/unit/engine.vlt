`verilator_config
// Tables and helpers of the packages are read only by some variants and modules
lint_off -rule UNUSEDPARAM -file "*rtl/cas_schedule_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cas_schedule_pkg.sv" -match "*function variable*"
lint_off -rule UNUSEDPARAM -file "*rtl/cas_float_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cas_float_pkg.sv" -match "*function variable*"
// Table entries carry fields wider than a small variant's counters
lint_off -rule WIDTHTRUNC -file "*rtl/cas_schedule_runner.sv" -match "*Bit extraction*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cas_schedule_runner.sv" -match "*'item'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cas_schedule_runner.sv" -match "*'entry'*"
// Control words are 16 bits for every unit; wide intermediates are read in part
lint_off -rule UNUSEDSIGNAL -file "*rtl/cas_float_multiplier.sv" -match "*'control'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cas_float_adder.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cas_reciprocal.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cas_smoother.sv" -match "*'covariance_rdata'*"
// The kit's cell models
lint_off -file "*/libs.ref/*"
