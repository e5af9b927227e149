# SYNTHESIS
source $::env(SCRIPTS_DIR)/synth.tcl

# SCAN SWAP
# Every plain flop becomes its scan twin with the same drive and Vt, with SE
# on scan_en and SI open until the chains are stitched after global
# placement. The swap is done here rather than in odb, where a new instance
# would lose the SDC exceptions that name the old one, and the flow's own
# scan insertion crashes on ASAP7.

yosys cd $::env(DESIGN_NAME)
foreach drive {1 2 3} {
  foreach vt {L SL} {
    chtype -map DFFHQNx${drive}_ASAP7_75t_${vt} SDFHx${drive}_ASAP7_75t_${vt} t:DFFHQNx${drive}_ASAP7_75t_${vt}
  }
}
set left [tee -q -s result.string select -list t:DFF*]
if {[string trim $left] ne ""} {
  error "Scan swap: flops without a scan twin: $left"
}
set flops [split [string trim [tee -q -s result.string select -list t:SDFH*]] "\n"]
foreach flop $flops {
  connect -port [lindex [split $flop /] end] SE scan_en
}
puts "Scan swap: [llength $flops] flops replaced by SDFH"
yosys cd ..

# A hardened partition is a cell without parameters. slang gives its black
# box the default LINES, which the netlist reader of OpenROAD refuses.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  setparam -unset LINES t:$module
}

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
