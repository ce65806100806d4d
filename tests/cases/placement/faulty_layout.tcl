# Bad layout for the placement check: bank 1's tag memory moved onto its
# low data memory, and one flop's VDD pin taken off its net
read_db $::env(DESIGN)
set block [ord::get_db_block]

set tag [$block findInst u_bank1.u_tag.u_ram]
lassign [[$block findInst u_bank1.u_data_low.u_ram] getLocation] x y
$tag setPlacementStatus PLACED
$tag setLocation [expr {$x + 1000}] $y
$tag setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(FAULTY)
