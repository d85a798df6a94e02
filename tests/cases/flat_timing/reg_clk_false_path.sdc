# Bad input for the flat timing check: the top's constraints with every path into reg_clk false
source [file join [file dirname [info script]] ../../../constraints/nlm_top.sdc]

# test only
set_false_path -to [get_clocks reg_clk]
