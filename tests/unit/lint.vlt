`verilator_config
lint_off -file "*/libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*/cas_llr_store.sv" -match "*stored_word*"
