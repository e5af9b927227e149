# CONSTRAINTS
# The SDC is read from the source, since the one that placement wrote may be
# older than the clock port's driver.
read_sdc $::env(KWB_SDC)

# The tree builder finds no path to the sinks of a generated clock and then
# delays the divider's gate by 250 ps to balance them. It builds the tree for
# clk_core alone, through the gate, and the SDC is read again after it.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them early.
# Their clock pins are taken off the net here and joined to the register tree
# once it is built (post_cts.tcl).
set ::kwb_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin_name is on no net"
    }
    lappend ::kwb_macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $::kwb_macro_clock_pins]"

# PARTITION CLOCK PINS
# The partitions take their clock from a trunk of their own, built after the
# tree (clock_trunk.tcl), so that their pins are reached well ahead of the top's
# registers.
set ::kwb_partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "kwb_part"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::kwb_partition_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "partition clock pins taken off the tree: [llength $::kwb_partition_clock_pins]"
