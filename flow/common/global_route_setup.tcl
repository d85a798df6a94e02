# Setup repair alone after global routing
# The stock flow repairs setup and hold again once the routes are estimated. Hold was repaired after the
# tree, and a second round padded the same paths again (the stream inputs carried twice the buffers that
# hold at FF needs), so this round is held to setup. The setup repair still pads an end whose hold its
# own moves break.
rename repair_timing_helper repair_timing_helper_all
proc repair_timing_helper {args} {
    repair_timing_helper_all -setup {*}$args
}
