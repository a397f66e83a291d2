// ----------------------------------------------------------------------------
// lint_waivers.vlt  Lint waivers for the kit SRAM models
// ----------------------------------------------------------------------------

`verilator_config

lint_off -rule WIDTHTRUNC -file "*/sg13g2_sram/verilog/*"
lint_off -rule WIDTHEXPAND -file "*/sg13g2_sram/verilog/*"
lint_off -rule MULTIDRIVEN -file "*/sg13g2_sram/verilog/*"
