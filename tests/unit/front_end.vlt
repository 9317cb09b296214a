`verilator_config
lint_off -file "*/libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*/cas_rotator.sv" -match "*phase*"
lint_off -rule UNUSEDSIGNAL -file "*/cas_rotator.sv" -match "*_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/cas_detector.sv" -match "*_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/cas_interpolator.sv" -match "*_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/cas_output_pass.sv" -match "*means_read_word*"
lint_off -rule UNUSEDSIGNAL -file "*/cas_interpolator.sv" -match "*last_sample*"
lint_off -rule UNUSEDSIGNAL -file "*/cas_interpolator.sv" -match "*fetch_first*"
