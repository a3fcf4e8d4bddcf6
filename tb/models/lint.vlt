`verilator_config
// Lint the RTL only, not the macro, clock-gate and cell models
lint_off -file "*tb/models/*"
lint_off -file "*/platforms/asap7/*"
