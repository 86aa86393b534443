# Libraries, corners and wire values for every stage

set flow_scripts [file dirname [file normalize [info script]]]
source $flow_scripts/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Corners, or the one that a report asks for
set corners [dict create ss $::env(SLOW_LIBS) ff $::env(FAST_LIBS)]
if {[info exists ::env(CORNER)]} {
    set corners [dict create $::env(CORNER) [dict get $corners $::env(CORNER)]]
}
define_corners {*}[dict keys $corners]
dict for {corner libs} $corners {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# Design
if {[info exists from_netlist]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    read_db $flow_dir/$from_db
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $dont_use

# Instance name with / between levels, for the settings' patterns
proc plain_name {name} {
    return [string map {\\ {} . /} $name]
}

set_wire_rc -signal -layers {met3 met2}
set_wire_rc -clock -layers {met3 met4}

# Estimates fitted to the extracted layout, by corner
source $flow_scripts/wire_rc.tcl
