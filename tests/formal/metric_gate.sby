[tasks]
proof
control

[options]
mode prove
control: expect fail

[engines]
abc pdr

[script]
control: read -define EVERY_PASS
read -formal siso_sequencer.v metric_gate.sv
prep -top metric_gate_proof

[files]
rtl/siso_sequencer.v
tests/formal/metric_gate.sv
tests/formal/sequencer_instance.svh
