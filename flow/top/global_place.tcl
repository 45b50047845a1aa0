set here [file dirname [info script]]

# channels open for the repeaters
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[odb::dbBoolProperty_find $blockage fsc_channel_guard] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join $here .. common scan_stitch.tcl]
source [file join $here repeaters.tcl]
