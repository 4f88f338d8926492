# fails: pin layers
# The partition's settings with its ports on TopMetal1, above the
# specification's top signal layer.
source flow/levels/ldpc_dec.tcl
lset pin_rows 0 4 TopMetal1
