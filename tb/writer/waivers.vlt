`verilator_config
// the shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*/daloa_pkg.sv"
// the primitive models are not RTL and are not linted with it
lint_off -file "*sim/ecp5/*"
