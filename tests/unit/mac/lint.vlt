// ----------------------------------------------------------------------------
// lint.vlt : Verilator waivers for the port units
// ----------------------------------------------------------------------------
`verilator_config

// Shared constants that one unit leaves unused
lint_off -rule UNUSEDPARAM -file "*/rtl/vtep_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/generated/vtep_hash_pkg.sv"

// Synchronizers take a reset asynchronously, the logic a registered copy
lint_off -rule SYNCASYNCNET

// Unused FIFO outputs of one direction are left open
lint_off -rule PINCONNECTEMPTY -file "*/rtl/mac/rgmii_port.sv"

// The delay model ignores its settings
lint_off -rule UNUSEDPARAM -file "*/rtl/clock/ecp5_delay.sv"
