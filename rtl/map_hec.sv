// HEC of an allocation structure: BCH(63,12) check bits, then even parity

module map_hec (
  input  logic [50:0] header,
  output logic [12:0] hec
);

  // x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1 without its top term
  localparam logic [11:0] GENERATOR = 12'h539;

  // Each output bit is the parity of the header bits in its mask. Header bit i (structure bit 13 + i)
  // contributes x^(i + 12) mod the generator to the check bits, and itself and those check bits to the
  // parity bit. Written this way every output is a balanced tree of at most 51 inputs, where the
  // shift-register form would synthesize as one long chain.
  function automatic logic [12:0][50:0] hec_masks();
    logic [12:0][50:0] masks;
    logic [11:0] remainder;
    masks = '0;
    remainder = GENERATOR;
    for (int i = 0; i < 51; i++) begin
      for (int j = 0; j < 12; j++) begin
        masks[j + 1][i] = remainder[j];
      end
      masks[0][i] = !(^remainder);
      remainder = {remainder[10:0], 1'b0} ^ (remainder[11] ? GENERATOR : 12'd0);
    end
    return masks;
  endfunction

  localparam logic [12:0][50:0] MASKS = hec_masks();

  for (genvar k = 0; k < 13; k++) begin : g_bit
    assign hec[k] = ^(header & MASKS[k]);
  end

endmodule
