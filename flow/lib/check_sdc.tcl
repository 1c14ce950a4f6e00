source [file join [file dirname [info script]] common.tcl]

# one mode a session, read as sign-off reads it: no flow settings, ideal clocks
read_technology
read_db $results/$::env(CHECK_STAGE).odb
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose
puts "checked [file tail $::env(CHECK_SDC)] on $::env(CHECK_STAGE)"
