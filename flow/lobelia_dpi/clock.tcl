# lobelia_dpi clock tree

# The top's tree must clock every top flop inside the slices' flop arrival
# window (about 480 to 560 ps), which needs the slice abstract written after
# the slice's own tree. Until that stage is written, it stops here, so that
# no later stage runs on a tree that misses the block-wide skew.
source flow/lib/open.tcl
error "clock: the lobelia_dpi clock tree stage is not written yet"
