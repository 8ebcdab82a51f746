# AFTER DETAILED PLACEMENT
# repair_design's buffers join the supply nets here.
global_connect
