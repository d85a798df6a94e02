# Bad input for the flat timing check: the top's constraints without the variation on nets
set constraints [file join [file dirname [info script]] ../../../constraints/nlm_top.sdc]
set handle [open $constraints]
set text [read $handle]
close $handle
eval [regsub -all -line {^\s*set_timing_derate .*-net_delay.*$} $text {}]
