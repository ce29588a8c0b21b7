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

  // pipeline stages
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
  logic [PASS_LATENCY:1] stage_clk;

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
  logic [TAPS-1:0] center_held;
  logic [TAPS-1:0] nonzero;
  logic [3*TAPS-1:0] coverage;
  logic [15*TAPS-1:0] occlusion;
  logic [36*TAPS-1:0] operand;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    dof_tap_weight u_tap (
      .clk           (unit_clk),
      .scan_en       (scan_en),
      .first_clk     (stage_clk[1]),
      .first_load    (load[1]),
      .second_load   (load[2]),
      .center        (center[i]),
      .tap_off       (tap_off[i]),
      .distance      (tap_dist[4*i +: 4]),
      .coc           (tap_coc[8*i +: 8]),
      .rgb           (tap_rgb[30*i +: 30]),
      .center_coc    (center_coc),
      .ramp          (ramp),
      .center_held   (center_held[i]),
      .nonzero       (nonzero[i]),
      .coverage_out  (coverage[3*i +: 3]),
      .occlusion_out (occlusion[15*i +: 15]),
      .operand       (operand[36*i +: 36])
    );
  end

  // stage 2: centre-only and far-group detection
  logic bypass_next;
  logic skip_next;
  logic [TAPS-1:0] center_second;

  assign bypass_next = ~|(nonzero & ~center_held);
  assign skip_next = ~|(nonzero & GROUP_B);

  always_ff @(posedge stage_clk[2]) begin
    center_second <= center_held;
  end

  // stage 3: centre RGB, from the centre operand, which holds 4 * RGB
  logic [29:0] center_rgb;

  always_comb begin
    center_rgb = 30'd0;
    for (int i = 0; i < TAPS; i++) begin
      for (int ch = 0; ch < 3; ch++) begin
        center_rgb[10*ch +: 10] = center_rgb[10*ch +: 10] | ({10{center_second[i]}} & operand[36*i+12*ch+2 +: 10]);
      end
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
      logic bypass;

      if (n == 2) begin : g_detect
        always_ff @(posedge stage_clk[n]) begin
          bypass <= bypass_next;
        end
      end else begin : g_follow
        logic [29:0] narrow_in;
        logic [29:0] narrow;
        logic narrow_clk;

        always_ff @(posedge stage_clk[n]) begin
          bypass <= g_step[n-1].g_split.bypass;
        end

        if (n == 3) begin : g_center
          assign narrow_in = center_rgb;
        end else begin : g_carry
          assign narrow_in = g_step[n-1].g_split.g_follow.narrow;
        end

        dof_clock_gate u_narrow_gate (
          .clk     (unit_clk),
          .enable  (load[n] & g_step[n-1].g_split.bypass),
          .scan_en (scan_en),
          .gclk    (narrow_clk)
        );

        always_ff @(posedge narrow_clk) begin
          narrow <= narrow_in;
        end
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
  logic skip_second;
  logic skip_third;

  always_ff @(posedge stage_clk[2]) begin
    skip_second <= skip_next;
  end

  always_ff @(posedge stage_clk[3]) begin
    skip_third <= skip_second;
  end

  dof_clock_gate u_far_gate (
    .clk     (unit_clk),
    .enable  (load[3] & ~g_step[2].g_split.bypass & ~skip_second),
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
      .skip_b     (skip_third),
      .occlusion  (channel_occlusion),
      .value      (channel_value),
      .sum        (channel_sum[ch*SUM_W +: SUM_W])
    );
  end

  // stages 5 to 12: reciprocal, with the channel sums carried beside it up to stage 11
  logic [71:0] reciprocal;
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

  // stages 12 to 14: normalization
  for (genvar ch = 0; ch < 3; ch++) begin : g_normalize
    dof_normalize #(
      .SUM_W (SUM_W)
    ) u_normalize (
      .operand_clk  (wide_clk[PRODUCT_STAGE-1]),
      .product_clk  (wide_clk[PRODUCT_STAGE]),
      .result_clk   (stage_clk[PASS_LATENCY]),
      .bypass       (g_step[PRODUCT_STAGE].g_split.bypass),
      .bypass_value (g_step[PRODUCT_STAGE].g_split.g_follow.narrow[10*ch +: 10]),
      .sum          (carried_sum[ch*SUM_W +: SUM_W]),
      .reciprocal   (reciprocal[24*ch +: 24]),
      .result       (out_rgb[10*ch +: 10])
    );
  end

endmodule
