# Parasitics and the timing view of the routed block at one corner

set from_db 9_finish.odb
source [file dirname [info script]]/open.tcl
source $flow_scripts/modes.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)/$::env(TOP)

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef ${handoff}_$corner.spef

# Timing view of the main mode
# The inputs' driving cell is taken off first, because the model would otherwise count
# it into every arc from a port and the integrator adds a driver of its own.
read_modes [lindex $timing_modes 0]
set_drive 0 [all_inputs]
write_timing_model -corner $corner -library_name $::env(TOP)_$corner ${handoff}_$corner.lib
