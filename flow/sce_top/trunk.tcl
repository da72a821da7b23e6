# CLOCK TRUNK CORRIDOR
# The H-tree's trunk runs along the middle of the spine on M6, three M6
# tracks wide, and a wire that wide keeps 72 nm from any other M6 shape.
# Under every M7 strap pair the grid stacks vias to each rail, whose M6
# pads (54 nm tall) stand one row apart with 216 nm between them, so no
# trunk wire fits through a pair. In run 045 the trunk stepped down to M4
# under each pair, 302 vias on the root's net, and its two halves came out
# 116.1 and 77.6 ps long at FF. The floorplan leaves out the five rows
# around the trunk's line, so they get no rail and no via stack, and the
# trunk passes each pair on M6 in a gap of 1.296 um. With three rows (a gap
# of 756 nm) only one wide track lay clean in the lower of the two routing
# cells across the corridor, and the trunk and the half branches that run
# beside it could not both take one (trial run 048). Five rows leave three
# clean wide tracks in each of the two middle cells. The tree stage puts
# the trunk's buffers in the row under the corridor.
#
# Returns the corridor's lower and upper edge in um: the row that holds the
# middle of the spine, with two rows below and two above it.
set trunk_corridor_rows 5
proc trunk_corridor {slice_top die_height row_height} {
    set trunk_y [expr {$slice_top + ($die_height - $slice_top) / 2}]
    set middle [expr {$row_height * floor($trunk_y / $row_height + 1e-9)}]
    return [list [expr {$middle - 2 * $row_height}] [expr {$middle + 3 * $row_height}]]
}
