# After the first global placement: scan chains, then spare cells

set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl
