set stage $::env(ESTIMATE_STAGE)
set spef $::env(ESTIMATE_SPEF)
set netlist $::env(ESTIMATE_NETLIST)

foreach lib [concat $::env(SLOW_LIBS) $::env(ESTIMATE_MACRO_LIBS)] {
    read_liberty $lib
}
# the database holds its technology and masters, so the lane abstract it was built with comes along
read_db $stage

source $::env(PLATFORM_DIR)/setRC.tcl
# the tile's clock tree is estimated on the layer that its flow gives clock wires
if {[file exists flow/agg_tile/setup.tcl]} {
    source flow/agg_tile/setup.tcl
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
}

# global routes where the stage has them, else the placement
if {[catch {estimate_parasitics -global_routing -spef_file $spef}]} {
    estimate_parasitics -placement -spef_file $spef
    set source placement
} else {
    set source "global routes"
}

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "estimated from the $source of [file tail $stage]"
