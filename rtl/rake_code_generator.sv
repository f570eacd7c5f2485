// Chip sign and quarter rotation of one correlator step
module rake_code_generator (
  input  logic [3:0]  code,
  input  logic [15:0] scramble,
  input  logic [3:0]  chip,
  output logic        swap,
  output logic        negate_re,
  output logic        negate_im
);

  logic [3:0] code_reversed;
  logic       code_negative;

  // OVSF sign is the parity of the bit-reversed code number masked by the chip index
  assign code_reversed = {code[0], code[1], code[2], code[3]};
  assign code_negative = ^(code_reversed & chip) ^ scramble[chip];

  // Rotation by (-j)^chip: (I, Q), (Q, -I), (-I, -Q), (-Q, I)
  assign swap      = chip[0];
  assign negate_re = code_negative ^ chip[1];
  assign negate_im = code_negative ^ (chip[1] ^ chip[0]);

endmodule
