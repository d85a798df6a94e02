# Well taps and end caps
# Taps stand 25 um apart in each row, so every cell lies within half that of one.
set tap_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} { lappend tap_masters [$master getName] }
    }
}
if {$::env(TAP_CELL_NAME) ni $tap_masters} {
    error "$::env(TAP_CELL_NAME) is no well-tap cell; the libraries have: $tap_masters"
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
