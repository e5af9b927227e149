source $::env(KWB_SCRIPTS)/floorplan_utils.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set center_y [expr {($core_ly + $core_uy) / 2.0}]
set master [[ord::get_db] findMaster fakeregfile_64x64]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# COLUMNS
# Data bits 0 to 127 and the mask and flag macro stand in the west column, bits 128
# to 255 in the east one. The macros are flush with the core edge and abut
# each other, so no row is left beside them.
set data [kwb_macros fakeregfile_64x64 $::env(KWB_DATA_MACROS)]
set mask [kwb_macros fakeregfile_64x64 $::env(KWB_MASK_MACROS)]
if {[llength $data] != 4 || [llength $mask] != 1} {
  error "expected four data macros and one mask macro, found $data and $mask"
}
set west [list [lindex $data 0] [lindex $data 1] [lindex $mask 0]]
set east [list [lindex $data 2] [lindex $data 3]]

# Pins are on the left edge of the unflipped macro: the west column is
# mirrored so that its pins face east.
set y [expr {$center_y - [llength $west] * $macro_height / 2.0}]
foreach name $west {
  lassign [kwb_place_macro $name $core_lx $y MY] right y
}

set y [expr {$center_y - [llength $east] * $macro_height / 2.0}]
foreach name $east {
  lassign [kwb_place_macro $name [expr {$core_ux - $macro_width}] $y R0 down] right y
}
