module dof_pass #(
  parameter int TAPS = 15,
  parameter logic [TAPS-1:0] GROUP_B = '0,
  parameter int TAG_W = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic in_valid,
  input  logic [TAPS-1:0] tap_off,
  input  logic [TAPS-1:0] center,
  input  logic [4*TAPS-1:0] tap_dist,
  input  logic [8*TAPS-1:0] tap_coc,
  input  logic [30*TAPS-1:0] tap_rgb,
  input  logic [3:0] ramp,
  input  logic [TAG_W-1:0] in_tag,
  output logic out_valid,
  output logic [29:0] out_rgb,
  output logic [7:0] out_coc,
  output logic [TAG_W-1:0] out_tag
);

  function automatic int bits_for(input int value);
    int count;
    count = 0;
    while ((64'd1 << count) <= 64'(value)) begin
      count++;
    end
    return count;
  endfunction

  // Stage 1 forms coverage and occlusion distance, 2 the occlusion and the scaled operands, 3 the partial
  // trees, 4 the merge and Wsum, 5 to 12 the reciprocal (5 also adds the channel sums), 13 the carry-save
  // product and 14 the rounded result.
  localparam int RECIP_FIRST = 5;
  localparam int RECIP_STAGES = 8;
  localparam int PRODUCT_STAGE = RECIP_FIRST + RECIP_STAGES;
  localparam int PASS_LATENCY = PRODUCT_STAGE + 1;

  // weights and sums are kept divided by four
  localparam int SUM_W = bits_for(64 * 1023 * TAPS);
  localparam int WEIGHT_SUM_W = bits_for(64 * TAPS);

  // valid bits and stage loads
  logic [PASS_LATENCY:1] valid;
  logic [PASS_LATENCY:1] load;
  logic unit_enable;
  logic unit_clk;

  assign load = {PASS_LATENCY{advance}} & {valid[PASS_LATENCY-1:1], in_valid};
  assign out_valid = valid[PASS_LATENCY];

  // the unit gate is also open in reset, so that the valid bits clear from an unknown state
  assign unit_enable = in_valid | (|valid) | ~rst_n;

  dof_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[PASS_LATENCY-1:1], in_valid};
    end
  end

  // stage 1: centre CoC
  logic [7:0] center_coc;

  always_comb begin
    center_coc = 8'd0;
    for (int i = 0; i < TAPS; i++) begin
      center_coc = center_coc | ({8{center[i]}} & tap_coc[8*i +: 8]);
    end
  end

  // stages 1 and 2: taps
  logic [PASS_LATENCY:1] stage_clk;
  logic [TAPS-1:0] center_held;
  logic [TAPS-1:0] nonzero;
  logic [29:0] rgb_held [TAPS];
  logic [3*TAPS-1:0] coverage;
  logic [15*TAPS-1:0] occlusion;
  logic [36*TAPS-1:0] operand;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    dof_tap_weight u_tap (
      .clk         (unit_clk),
      .scan_en     (scan_en),
      .first_clk   (stage_clk[1]),
      .first_load  (load[1]),
      .second_load (load[2]),
      .center      (center[i]),
      .tap_off     (tap_off[i]),
      .distance    (tap_dist[4*i +: 4]),
      .coc         (tap_coc[8*i +: 8]),
      .rgb         (tap_rgb[30*i +: 30]),
      .center_coc  (center_coc),
      .ramp        (ramp),
      .center_held (center_held[i]),
      .rgb_held    (rgb_held[i]),
      .nonzero     (nonzero[i]),
      .coverage_out  (coverage[3*i +: 3]),
      .occlusion_out (occlusion[15*i +: 15]),
      .operand     (operand[36*i +: 36])
    );
  end

  // stage 2: centre-only and far-group detection
  logic bypass_next;
  logic skip_next;
  logic [29:0] center_rgb;

  assign bypass_next = ~|(nonzero & ~center_held);
  assign skip_next = ~|(nonzero & GROUP_B);

  always_comb begin
    center_rgb = 30'd0;
    for (int i = 0; i < TAPS; i++) begin
      center_rgb = center_rgb | ({30{center_held[i]}} & rgb_held[i]);
    end
  end

  // Control fields of every stage. A bypassed pixel carries its centre RGB on the narrow path, and the gates
  // of the wide path stay closed for it.
  logic [PRODUCT_STAGE:3] wide_clk;
  logic far_clk;

  for (genvar n = 1; n <= PASS_LATENCY; n++) begin : g_step
    logic [7:0] coc;
    logic [TAG_W-1:0] tag;

    dof_clock_gate u_gate (
      .clk     (unit_clk),
      .enable  (load[n]),
      .scan_en (scan_en),
      .gclk    (stage_clk[n])
    );

    if (n == 1) begin : g_first
      always_ff @(posedge stage_clk[n]) begin
        coc <= center_coc;
        tag <= in_tag;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[n]) begin
        coc <= g_step[n-1].coc;
        tag <= g_step[n-1].tag;
      end
    end

    if (n >= 2 && n <= PRODUCT_STAGE) begin : g_split
      logic bypass_in;
      logic [29:0] narrow_in;
      logic bypass;
      logic [29:0] narrow;
      logic narrow_clk;

      if (n == 2) begin : g_detect
        assign bypass_in = bypass_next;
        assign narrow_in = center_rgb;
      end else begin : g_follow
        assign bypass_in = g_step[n-1].g_split.bypass;
        assign narrow_in = g_step[n-1].g_split.narrow;
      end

      always_ff @(posedge stage_clk[n]) begin
        bypass <= bypass_in;
      end

      dof_clock_gate u_narrow_gate (
        .clk     (unit_clk),
        .enable  (load[n] & bypass_in),
        .scan_en (scan_en),
        .gclk    (narrow_clk)
      );

      always_ff @(posedge narrow_clk) begin
        narrow <= narrow_in;
      end
    end

    if (n >= 3 && n <= PRODUCT_STAGE) begin : g_wide
      dof_clock_gate u_wide_gate (
        .clk     (unit_clk),
        .enable  (load[n] & ~g_step[n-1].g_split.bypass),
        .scan_en (scan_en),
        .gclk    (wide_clk[n])
      );
    end
  end

  assign out_coc = g_step[PASS_LATENCY].coc;
  assign out_tag = g_step[PASS_LATENCY].tag;

  // far group skip bit, and its gate
  logic skip_held;
  logic skip;

  always_ff @(posedge stage_clk[2]) begin
    skip_held <= skip_next;
  end

  always_ff @(posedge stage_clk[3]) begin
    skip <= skip_held;
  end

  dof_clock_gate u_far_gate (
    .clk     (unit_clk),
    .enable  (load[3] & ~g_step[2].g_split.bypass & ~skip_held),
    .scan_en (scan_en),
    .gclk    (far_clk)
  );

  // stages 3 and 4: Wsum
  logic [TAPS-1:0][4:0] sum_occlusion;
  logic [WEIGHT_SUM_W-1:0] weight_sum;

  for (genvar i = 0; i < TAPS; i++) begin : g_sum_occlusion
    assign sum_occlusion[i] = occlusion[15*i +: 5];
  end

  dof_weight_sum #(
    .TAPS  (TAPS),
    .WIDTH (WEIGHT_SUM_W)
  ) u_weight_sum (
    .tree_clk  (wide_clk[3]),
    .sum_clk   (wide_clk[4]),
    .coverage  (coverage),
    .occlusion (sum_occlusion),
    .sum       (weight_sum)
  );

  // stages 3 to 5: channel sums
  logic [3*SUM_W-1:0] channel_sum;

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel
    logic [5*TAPS-1:0] channel_occlusion;
    logic [12*TAPS-1:0] channel_value;

    for (genvar i = 0; i < TAPS; i++) begin : g_tap_operand
      assign channel_occlusion[5*i +: 5] = occlusion[15*i+5*ch +: 5];
      assign channel_value[12*i +: 12] = operand[36*i+12*ch +: 12];
    end

    dof_channel_sum #(
      .TAPS    (TAPS),
      .GROUP_B (GROUP_B),
      .WIDTH   (SUM_W)
    ) u_sum (
      .tree_a_clk (wide_clk[3]),
      .tree_b_clk (far_clk),
      .merge_clk  (wide_clk[4]),
      .skip_b     (skip),
      .occlusion  (channel_occlusion),
      .value      (channel_value),
      .sum        (channel_sum[ch*SUM_W +: SUM_W])
    );
  end

  // stages 5 to 12: reciprocal, with the channel sums carried beside it
  logic [47:0] reciprocal;
  logic [3*SUM_W-1:0] carried_sum;

  dof_reciprocal #(
    .DIVISOR_W (WEIGHT_SUM_W),
    .PAYLOAD_W (3 * SUM_W),
    .COPIES    (3)
  ) u_reciprocal (
    .stage_clk   (wide_clk[PRODUCT_STAGE-1:RECIP_FIRST]),
    .divisor     (weight_sum),
    .payload_in  (channel_sum),
    .quotient    (reciprocal),
    .payload_out (carried_sum)
  );

  // stages 13 and 14: normalization
  for (genvar ch = 0; ch < 3; ch++) begin : g_normalize
    dof_normalize #(
      .SUM_W (SUM_W)
    ) u_normalize (
      .product_clk  (wide_clk[PRODUCT_STAGE]),
      .result_clk   (stage_clk[PASS_LATENCY]),
      .bypass       (g_step[PRODUCT_STAGE].g_split.bypass),
      .bypass_value (g_step[PRODUCT_STAGE].g_split.narrow[10*ch +: 10]),
      .sum          (carried_sum[ch*SUM_W +: SUM_W]),
      .reciprocal   (reciprocal[16*ch +: 16]),
      .result       (out_rgb[10*ch +: 10])
    );
  end

endmodule
