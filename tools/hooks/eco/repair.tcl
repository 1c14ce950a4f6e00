# laypnr's repair_timing can change a few cells at a time without moving any, and pad only the hold ends that miss
if {$::setup_missed} {
    repair_timing -setup -setup_margin $::eco_setup_margin -few_cells -skip_cell_moves -skip_last_gasp \
        -skip_gate_cloning
}
if {$::hold_missed} {
    repair_timing -hold -hold_margin $::eco_hold_margin -hold_missed_only
}
set ::eco_repaired 1
