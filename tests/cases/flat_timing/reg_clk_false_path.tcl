# Bad case: the sessions read reg_clk_false_path.sdc, so no path is captured by reg_clk.
set sdc_file [file join [file dirname [info script]] reg_clk_false_path.sdc]
