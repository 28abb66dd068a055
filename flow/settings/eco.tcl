# Metal-only fix: the layers that its wires may use

# The fix's wires stay on met1 to met3, so the masks from via3 up (via3,
# met4, via4 and met5, the grid among them) are those of release 1.1.
set ::env(ECO_TOP_LAYER) met3
