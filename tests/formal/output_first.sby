[tasks]
proof
control

[options]
mode prove
control: expect fail

[engines]
abc pdr

[script]
control: read -define EVERY_CYCLE
read -formal siso_output.v siso_output_mutant.v output_first.sv
prep -top output_first_proof

[files]
rtl/siso_output.v
build/formal/mutants/siso_output_mutant.v
tests/formal/output_first.sv
