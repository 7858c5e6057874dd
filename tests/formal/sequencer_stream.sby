[tasks]
proof
control

[options]
mode prove
control: expect fail

[engines]
abc pdr

[script]
control: read -define WRONG_EDGES
read -formal siso_sequencer.v sequencer_stream.sv
prep -top sequencer_stream_proof

[files]
rtl/siso_sequencer.v
tests/formal/sequencer_stream.sv
tests/formal/sequencer_instance.svh
