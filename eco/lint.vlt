`verilator_config

// The kit's cell and SRAM models are not ours, and their specify blocks are
// only read as far as Verilator can.
lint_off -rule SPECIFYIGN
lint_off -file "*/platforms/asap7/verilog/*"
lint_off -file "*/lint/clock_gate.v"

// Assertions arm from a bit declared with its start value.
lint_off -rule PROCASSINIT -file "*" -match "*'checks_armed'*"

// The top is the base revision's, with its unused bits and open outputs.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/top/*"
