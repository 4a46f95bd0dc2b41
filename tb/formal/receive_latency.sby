# Receive latency proof

[tasks]
prove full
bmc full bounded
gaps bounded
cover full
bad bounded

[options]
prove: mode prove
prove: depth 17
bmc: mode bmc
bmc: depth 32
gaps: mode bmc
gaps: depth 20
cover: mode cover
cover: depth 20
bad: mode bmc
bad: depth 22

[engines]
prove: smtbmc yices
bounded: abc bmc3
cover: smtbmc yices

[script]
gaps: read_slang -D GAPS --top receive_latency_proof formal_cells.sv hex_unpack.sv hex_tracker.sv hex_regfile_128x64.sv hex_clock_gate.sv hex_checker.sv receive_latency_proof.sv
bad: read_slang -D LATENCY_ONLY --top receive_latency_proof formal_cells.sv hex_unpack.sv hex_tracker.sv hex_regfile_128x64.sv hex_clock_gate.sv hex_checker.sv receive_latency_proof.sv
full: read_slang --top receive_latency_proof formal_cells.sv hex_unpack.sv hex_tracker.sv hex_regfile_128x64.sv hex_clock_gate.sv hex_checker.sv receive_latency_proof.sv
setundef -undriven -anyseq
prep -top receive_latency_proof
flatten
formalff -declockgate

[files]
formal_cells.sv
receive_latency_proof.sv
../../rtl/hex_unpack.sv
../../rtl/hex_tracker.sv
../../rtl/hex_regfile_128x64.sv
../../rtl/hex_clock_gate.sv
../../rtl/hex_checker.sv
