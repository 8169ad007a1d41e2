# Whole-design synthesis for the LFE5U-85F

# The HyperRAM PHY instantiates BB, which cells_bb.v lacks. Only the IO buffer
# blackboxes are loaded ahead, because read_slang cannot pass parameters to a
# module that another Yosys command loaded. The DP16KD, also missing there,
# comes from its simulation model, which carries the blackbox attribute.
yosys read_verilog -lib +/ecp5/cells_io.vh
# top-level parameter overrides (NAME=VALUE), for the netlist simulation only
set overrides {}
if {[info exists ::env(TOP_PARAMETERS)]} {
  foreach setting $::env(TOP_PARAMETERS) { lappend overrides -G $setting }
}
yosys read_slang --best-effort-hierarchy -v $::env(ECP5_CELLS) -v sim/ecp5/DP16KD.v \
  {*}$::env(RTL_FILES) --top daloa_top {*}$overrides
yosys hierarchy -check -top daloa_top

# Units are mapped one by one and flattened afterwards, so every cell name
# starts with its instance path (lane_path[0].accumulate.) and the floorplan
# regions get the right cells. A flat synthesis names LUTs after whatever net
# they touch, which put register-file logic into the link regions.
yosys synth_ecp5 -top daloa_top -nowidelut -noflatten
yosys flatten
yosys opt_clean

yosys tee -o $::env(OUT)/stat.txt stat
yosys write_json $::env(OUT)/daloa_top.json
