source [file join [file dirname [info script]] .. scan_swap.tcl]
source [file join [file dirname [info script]] sizes.tcl]

# DIE FROM THE PARTITION OUTLINES
lassign [master_size sce_slice] slice_width slice_height
lassign [master_size sce_merge] merge_width merge_height

# West to east: ingest strip, two slice columns, the spine and the merge unit against the east edge.
set width [expr {$strip + 2 * $slice_width + $channel + $halo + $spine + $halo + $merge_width}]

# The merge column sets the height: egress band, merge unit, and the keep-out, which is counted
# from the die edge and so takes the margin back. The slice column must fit beside it.
set merge_column [expr {$egress + $halo + $merge_height + $keepout - $margin}]
set slice_column [expr {2 * $slice_height + $channel + 2 * $halo}]
set height [expr {max($merge_column, $slice_column)}]

set width [snap_up $width [expr {4 * $site}]]
set height [snap_up $height [expr {2 * $row}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "floorplan: slice %.3f x %.3f, merge %.3f x %.3f um" $slice_width $slice_height $merge_width $merge_height]
puts [format "floorplan: merge column %.2f um, slice column %.2f um" $merge_column $slice_column]
puts [format "floorplan: core %.3f x %.3f um, die %s" $width $height $::env(DIE_AREA)]
