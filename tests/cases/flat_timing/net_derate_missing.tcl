# Bad case: the sessions read net_derate_missing.sdc, which leaves the nets without their 5% variation.
set sdc_file [file join [file dirname [info script]] net_derate_missing.sdc]
