// ---------------------------------------------------------------------------
// lint.vlt : lint waivers for the region path unit
// ---------------------------------------------------------------------------
`verilator_config

// Memory models of the PDK are not ours to change
lint_off -file "*/sg13g2_sram/verilog/*.v"

// The shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*sce_pkg.sv"
