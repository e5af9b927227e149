# ORFS synthesis, then every plain flop becomes its scan twin with the same
# drive and Vt, SE on scan_en and SI open until the chains are stitched after
# global placement. This is done here rather than in odb, because there a new
# instance would lose the SDC exceptions that name the old one. The flow's own
# scan insertion crashes on ASAP7.
source $::env(SCRIPTS_DIR)/synth.tcl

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

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
