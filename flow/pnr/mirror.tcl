# ----------------------------------------------------------------------
# mirror.tcl
# Cell mirroring for wire length
# ----------------------------------------------------------------------

# optimize_mirroring keeps a flip that leaves the wire length unchanged,
# and its order of nets follows their memory addresses. At the end of a
# long session that had created cells, that order changed from run to run,
# and two reruns of the tree stage flipped other cells. A fresh session
# reads the nets in the order of the database and flips the same cells
# every time.
read_db $::env(MIRROR_INPUT)
optimize_mirroring
check_placement -verbose
write_db $::env(MIRROR_OUTPUT)
