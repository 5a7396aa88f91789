source [file dirname [info script]]/feeder_place.tcl
source [file dirname [info script]]/scan_stitch.tcl
