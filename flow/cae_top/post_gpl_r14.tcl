# After the first global placement: scan chains by location, then the spare clusters
set here [file dirname [info script]]
source $here/../scan_stitch.tcl
source $here/../spares.tcl
