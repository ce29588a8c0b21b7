module dof_reciprocal #(
  parameter int DIVISOR_W = 10,
  parameter int PAYLOAD_W = 60,
  parameter int COPIES = 3
) (
  input  logic [7:0] stage_clk,
  input  logic [DIVISOR_W-1:0] divisor,
  input  logic [PAYLOAD_W-1:0] payload_in,
  output logic [COPIES*16-1:0] quotient,
  output logic [PAYLOAD_W-1:0] payload_out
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

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [DIVISOR_W-1:0] remainder_in;
    logic [DIVISOR_W-1:0] divisor_in;
    logic [PAYLOAD_W-1:0] payload_through;
    logic [DIVISOR_W:0] first;
    logic [DIVISOR_W:0] second;
    logic [2*s+1:0] bits_next;
    logic [PAYLOAD_W-1:0] payload_held;

    if (s == 0) begin : g_head
      assign remainder_in = DIVISOR_W'(63);
      assign divisor_in = divisor;
      assign payload_through = payload_in;
    end else begin : g_body
      assign remainder_in = g_stage[s-1].g_carry_on.remainder;
      assign divisor_in = g_stage[s-1].g_carry_on.divisor_held;
      assign payload_through = g_stage[s-1].payload_held;
    end

    assign first = divide_step(remainder_in, divisor_in);
    assign second = divide_step(first[DIVISOR_W-1:0], divisor_in);

    if (s == 0) begin : g_first_bits
      assign bits_next = {first[DIVISOR_W], second[DIVISOR_W]};
    end else begin : g_more_bits
      assign bits_next = {g_stage[s-1].g_carry_on.bits, first[DIVISOR_W], second[DIVISOR_W]};
    end

    always_ff @(posedge stage_clk[s]) begin
      payload_held <= payload_through;
    end

    if (s < STAGES - 1) begin : g_carry_on
      logic [DIVISOR_W-1:0] remainder;
      logic [DIVISOR_W-1:0] divisor_held;
      logic [2*s+1:0] bits;

      always_ff @(posedge stage_clk[s]) begin
        remainder <= second[DIVISOR_W-1:0];
        divisor_held <= divisor_in;
        bits <= bits_next;
      end
    end else begin : g_last
      // one copy of the result for each channel multiplier
      always_ff @(posedge stage_clk[s]) begin
        quotient <= {COPIES{bits_next}};
      end
    end
  end

  assign payload_out = g_stage[STAGES-1].payload_held;

endmodule
