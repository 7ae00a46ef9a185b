// ----------------------------------------------------------------------------
// lint.vlt : Verilator lint waivers for the whole design
// ----------------------------------------------------------------------------
`verilator_config

// package constants that only the documents and testbenches use
lint_off -rule UNUSEDPARAM -file "*rtl/vtep_pkg.sv"

// behavioural stand-in ignores the primitive's delay settings
lint_off -rule UNUSEDPARAM -file "*rtl/clock/ecp5_delay.sv"

// synchronizer resets assert asynchronously and release synchronously
lint_off -rule SYNCASYNCNET

// unused outputs of shared FIFOs are left open on purpose
lint_off -rule PINCONNECTEMPTY

// PLL stand-in periods are computed at run time and never zero
lint_off -rule ZERODLY -file "*rtl/clock/ecp5_pll.sv"
