# AFTER GLOBAL PLACEMENT
source [file join [file dirname [info script]] stitch.tcl]

# The placer's repair buffers join the supply nets here.
global_connect
estimate_parasitics -placement
