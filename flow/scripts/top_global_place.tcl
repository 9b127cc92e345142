# launch registers beside their tiles first, so that the chains are stitched
# by the final locations
source [file join [file dirname [info script]] top_launch.tcl]
source [file join [file dirname [info script]] top_scan.tcl]
