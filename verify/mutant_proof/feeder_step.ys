# Next state and outputs of the real unit and the mutated one, from one shared state
read_slang nlm_registers.sv nlm_stream_slave.sv nlm_row_writer.sv nlm_disparity_input.sv nlm_row_ring.sv nlm_row_control.sv nlm_feeder_loader.sv nlm_feeder_strip.sv nlm_feeder.sv nlm_feeder_unit.sv feeder_step.sv --top nlm_feeder_step
read_slang mutant_nlm_registers.sv mutant_nlm_stream_slave.sv mutant_nlm_row_writer.sv mutant_nlm_disparity_input.sv mutant_nlm_row_ring.sv mutant_nlm_row_control.sv mutant_nlm_feeder_loader.sv mutant_nlm_feeder_strip.sv mutant_nlm_feeder.sv mutant_nlm_feeder_unit.sv mutant_feeder_step.sv --top mutant_nlm_feeder_step
proc
memory_map
opt_clean
chformal -lower

# The reader has flattened both designs already. Every flip-flop becomes a pair of ports, its state in and its next state out.
expose -evert-dff -shared nlm_feeder_step mutant_nlm_feeder_step
miter -equiv -flatten -make_assert nlm_feeder_step mutant_nlm_feeder_step miter
hierarchy -top miter
opt -full
stat
sat -verify -prove-asserts -set-assumes miter
