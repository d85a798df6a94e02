# Bad case: the top's parasitics named for the session do not exist.
set top_spef [file join [file dirname $top_spef] $corner.missing.spef]
