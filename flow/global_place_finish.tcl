# SCAN CHAINS
# The chains are cut from the final global placement. Stitched after the first placement, they
# were cut from places that the timing-driven placement then moved, and a chain of 985 flops
# spanned the whole height of the core on the tree of 0466448.
source $::env(OEI_FLOW)/scan_stitch.tcl

global_connect
