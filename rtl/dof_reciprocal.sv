module dof_reciprocal #(
  parameter int DIVISOR_W = 10,
  parameter int COPIES = 3
) (
  input  logic [7:0] stage_clk,
  input  logic [DIVISOR_W-1:0] divisor,
  input  logic use_table,
  input  logic [8:0] table_divisor,
  output logic [COPIES*24-1:0] quotient
);

  // The divisor is Wsum / 4, and floor((2^24 - 1) / Wsum) = floor((2^22 - 1) / divisor). The dividend is all
  // ones, and its first six bits leave a remainder of 63 and no quotient bit, since the divisor is at least 64.
  localparam int STAGES = 8;

  // one restoring step, giving {quotient bit, remainder}
  function automatic logic [DIVISOR_W:0] divide_step(input logic [DIVISOR_W-1:0] remainder, input logic [DIVISOR_W-1:0] denominator);
    logic [DIVISOR_W+1:0] trial;
    logic [DIVISOR_W:0] shifted;
    shifted = {remainder, 1'b1};
    trial = {1'b0, shifted} - {2'b00, denominator};
    if (trial[DIVISOR_W+1]) begin
      return {1'b0, shifted[DIVISOR_W-1:0]};
    end
    return {1'b1, trial[DIVISOR_W-1:0]};
  endfunction

  // short pixels, whose divisor is at most 448
  logic [23:0] table_selects;

  dof_reciprocal_table u_table (
    .divisor (table_divisor),
    .selects (table_selects)
  );

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [DIVISOR_W-1:0] remainder_in;
    logic [DIVISOR_W-1:0] divisor_in;
    logic [DIVISOR_W:0] first;
    logic [DIVISOR_W:0] second;
    logic [2*s+1:0] bits_next;

    if (s == 0) begin : g_head
      assign remainder_in = DIVISOR_W'(63);
      assign divisor_in = divisor;
    end else begin : g_body
      assign remainder_in = g_stage[s-1].g_carry_on.remainder;
      assign divisor_in = g_stage[s-1].g_carry_on.divisor_held;
    end

    assign first = divide_step(remainder_in, divisor_in);
    assign second = divide_step(first[DIVISOR_W-1:0], divisor_in);

    if (s == 0) begin : g_first_bits
      assign bits_next = {first[DIVISOR_W], second[DIVISOR_W]};
    end else begin : g_more_bits
      assign bits_next = {g_stage[s-1].g_carry_on.bits, first[DIVISOR_W], second[DIVISOR_W]};
    end

    // after k steps from 63 the remainder is below 2^(6+k), so the first stages hold fewer bits
    if (s < STAGES - 1) begin : g_carry_on
      localparam int HELD_W = 8 + 2 * s < DIVISOR_W ? 8 + 2 * s : DIVISOR_W;
      logic [DIVISOR_W-1:0] remainder;
      logic [DIVISOR_W-1:0] divisor_held;
      logic [2*s+1:0] bits;
      logic [HELD_W-1:0] remainder_held;

      always_ff @(posedge stage_clk[s]) begin
        remainder_held <= second[HELD_W-1:0];
        divisor_held <= divisor_in;
        bits <= bits_next;
      end

      assign remainder = DIVISOR_W'(remainder_held);
    end else begin : g_last
      // The result leaves as radix-4 digits, each as one-hot selects of 1, 2 and 3 times the sum, in one copy
      // for each channel multiplier. Each select drives the multiplexers of a whole row, which a decode behind
      // the register would delay.
      logic [23:0] selects;

      for (genvar k = 0; k < 8; k++) begin : g_digit
        logic [1:0] digit;

        assign digit = bits_next[2*k +: 2];
        assign selects[3*k +: 3] = {digit == 2'd3, digit == 2'd2, digit == 2'd1};
      end

      // the divider's stages hold an older pixel's bits while a short pixel passes
      always_ff @(posedge stage_clk[s]) begin
        quotient <= {COPIES{use_table ? table_selects : selects}};
      end
    end
  end

endmodule
