module prbs31_next (
  input  logic [30:0] state,
  output logic [63:0] word
);

  // bit n of the sequence is bit n-31 xor bit n-28. state holds the 31 bits
  // before the word with the oldest in bit 0, so the next state is word[63:33].
  logic [94:0] sequence_bits;

  always_comb begin
    sequence_bits = '0;
    sequence_bits[30:0] = state;
    for (int i = 0; i < 64; i++) begin
      sequence_bits[31 + i] = sequence_bits[i] ^ sequence_bits[i + 3];
    end
  end

  assign word = sequence_bits[94:31];

endmodule
