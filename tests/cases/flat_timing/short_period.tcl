# Bad case: the sessions read short_period.sdc in place of the top's constraints.
set sdc_file [file join [file dirname [info script]] short_period.sdc]
