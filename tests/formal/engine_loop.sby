[tasks]
proof
control

[options]
mode prove
control: expect fail

[engines]
abc pdr

[script]
control: read -define ANY_STREAM
read -formal siso_max_select.v siso_engine.v siso_engine_mutant.v engine_loop.sv
prep -top engine_loop_proof

[files]
rtl/siso_max_select.v
rtl/siso_engine.v
build/formal/mutants/siso_engine_mutant.v
tests/formal/engine_loop.sv
