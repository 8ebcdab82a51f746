# AFTER GLOBAL PLACEMENT
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# The placer's repair buffers join the supply nets here.
global_connect
estimate_parasitics -placement
