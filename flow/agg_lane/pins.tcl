# signal pins on the south edge, toward the spine
set signal_pins {}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$port getName]
    }
}
set_io_pin_constraint -region bottom:* -pin_names $signal_pins
place_pins -hor_layers M4 -ver_layers $pin_layers
