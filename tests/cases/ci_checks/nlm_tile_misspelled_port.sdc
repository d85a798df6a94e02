# Bad input for flow/common/ci_checks.tcl: one exception names a port that does not exist
source [file join [file dirname [info script]] ../../../constraints/nlm_tile.sdc]

# test only
set_false_path -from [get_ports strip_vaild]
