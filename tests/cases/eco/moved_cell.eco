# Bad input of the metal-only change: the trial patch of the base layout,
# with the NOR2 of cluster c06 moved by two sites. The sign-off's frozen
# check must reject it at base_layers.
source [file join [file dirname [info script]] .. .. .. eco rcb_trial.eco]
set nor2 [[ord::get_db_block] findInst spare_c06_nor2]
lassign [$nor2 getLocation] x y
eco_move spare_c06_nor2 [expr {($x + 108) / 1000.0}] [expr {$y / 1000.0}]
