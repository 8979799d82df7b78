source [file dirname [info script]]/common.tcl
load global

source $flow/scan_stitch.tcl

save scan
