# the stock placement repairs only slew and load, while the links across the slice row need repair for time.
# it runs on a legal placement, because legalization pushes buffers that a repair put over a slice up to 140 um away
set here [file dirname [info script]]
source [file join $here fence_repairs.tcl]
detailed_placement
estimate_parasitics -placement

# named moves, since a repair that also moves cells takes them out of their fences
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,buffer,vt_swap
source [file join $here fence_repairs.tcl]
