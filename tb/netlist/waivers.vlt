`verilator_config
// Yosys cell models: timing checks and path delays, and memory set up with <= in initial blocks
lint_off -rule SPECIFYIGN -file "*/yosys/*"
lint_off -rule INITIALDLY -file "*/yosys/*"
