set here [file dirname [info script]]
source [file join $here .. common scan_stitch.tcl]
source [file join $here repeaters.tcl]
