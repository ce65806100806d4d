# The block, placed whole and unrotated at BLOCK_ORIGIN (12.096, 10.8 for rcb)
#
# The origin is a multiple of 0.432 um in x and of 2.16 um in y, so that the
# block's pins, which lie on its own M4 and M5 tracks, lie on the slice's
# tracks too (0.048 um), and the slice's rows (0.054 um sites, 0.27 um rows)
# stay whole. The x origin also sets where the slice's M9 straps run
# (slice/pdn.tcl). The rows stop 2.16 um short of the block on every side.

lassign $::env(BLOCK_ORIGIN) block_x block_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_rcb]
if {$inst eq "NULL"} {
  error "the slice has no instance u_rcb"
}
$inst setOrient R0
$inst setLocation [expr {round($block_x * $dbu)}] [expr {round($block_y * $dbu)}]
$inst setPlacementStatus FIRM
puts "slice: u_rcb at ($block_x, $block_y), R0"
