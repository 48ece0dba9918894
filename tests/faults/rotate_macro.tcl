# Deliberate test fault: turns one private macro of the placed bank to R180, so
# that its pins face away from the logic
read_db $::env(FAULT_IN)
set macro [[ord::get_db_block] findInst u_sram_p1.u_macro]
if {$macro eq "NULL"} {
    error "rotate_macro: no instance u_sram_p1.u_macro"
}
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus $status
write_db $::env(FAULT_OUT)
