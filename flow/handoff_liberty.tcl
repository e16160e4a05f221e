# Hand-off timing model of the routed chip in func mode, one corner a session
source [file join [file dirname [info script]] handoff_common.tcl]
set corner $::env(CORNER)
open_final
read_corner $corner

# Constraints without the board driver
# The model's tables take the input transition, so a driving cell would be counted once here and again where the
# model is used. set_load is set aside by write_timing_model itself.
set model_sdc $handoff/work/func_model.sdc
file mkdir [file dirname $model_sdc]
set source [open $::env(SDC)]
set copy [open $model_sdc.$corner w]
set dropped 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} { incr dropped; continue }
    puts $copy $line
}
close $source
close $copy
puts "model constraints: $dropped set_driving_cell lines left out"

read_sdc $model_sdc.$corner
set_propagated_clock [all_clocks]

# Sign-off's extraction for this corner
read_spef $signoff_full/parasitics/$corner.spef
report_parasitic_annotation

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
puts "liberty: $handoff/${top}_$corner.lib"
