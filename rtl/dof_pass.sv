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
  logic [TAPS-1:0] far;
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
      .far_held      (far[i]),
      .nonzero       (nonzero[i]),
      .coverage_out  (coverage[3*i +: 3]),
      .occlusion_out (occlusion[15*i +: 15]),
      .operand       (operand[36*i +: 36])
    );
  end

  // stage 2: centre-only, short and far-group detection
  logic bypass_next;
  logic short_next;
  logic skip_next;
  logic [TAPS-1:0] center_second;

  assign bypass_next = ~|(nonzero & ~center_held);
  assign short_next = ~bypass_next & ~|(nonzero & far);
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

  // Stage gates. Stages 4 to 13 hold nothing of their own, since the fields that travel with a pixel are kept
  // in the rings below.
  logic [PRODUCT_STAGE:3] wide_clk;
  logic far_clk;

  for (genvar n = 1; n <= PASS_LATENCY; n++) begin : g_stage_gate
    if (n <= 3 || n == PASS_LATENCY) begin : g_used
      dof_clock_gate u_gate (
        .clk     (unit_clk),
        .enable  (load[n]),
        .scan_en (scan_en),
        .gclk    (stage_clk[n])
      );
    end else begin : g_unused
      assign stage_clk[n] = 1'b0;
    end
  end

  // stages 1 and 2: centre CoC, tag and bypass
  logic [7:0] coc_first;
  logic [TAG_W-1:0] tag_first;
  logic [7:0] coc_second;
  logic [TAG_W-1:0] tag_second;
  logic bypass_second;
  logic short_second;

  always_ff @(posedge stage_clk[1]) begin
    coc_first <= center_coc;
    tag_first <= in_tag;
  end

  always_ff @(posedge stage_clk[2]) begin
    coc_second <= coc_first;
    tag_second <= tag_first;
    bypass_second <= bypass_next;
    short_second <= short_next;
  end

  // Ring positions. Both rings advance one place on every edge with advance, so that a pixel keeps its entry
  // until it leaves, and the entry of the pixel in stage n lies n places behind the newest.
  localparam int FIELD_DEPTH = PASS_LATENCY - 3;
  localparam int SUM_DEPTH = PRODUCT_STAGE - RECIP_FIRST - 1;

  logic [FIELD_DEPTH-1:0] field_position;
  logic [SUM_DEPTH-1:0] sum_position;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      field_position <= FIELD_DEPTH'(1);
      sum_position <= SUM_DEPTH'(1);
    end else if (advance) begin
      field_position <= {field_position[FIELD_DEPTH-2:0], field_position[FIELD_DEPTH-1]};
      sum_position <= {sum_position[SUM_DEPTH-2:0], sum_position[SUM_DEPTH-1]};
    end
  end

  // one-hot position of the entry written at stage m, as seen by a pixel that is now in stage n
  function automatic logic [FIELD_DEPTH-1:0] field_entry(input logic [FIELD_DEPTH-1:0] position, input int behind);
    int shift;
    shift = behind % FIELD_DEPTH;
    return (position >> shift) | (position << (FIELD_DEPTH - shift));
  endfunction

  function automatic logic [SUM_DEPTH-1:0] sum_entry(input logic [SUM_DEPTH-1:0] position, input int behind);
    int shift;
    shift = behind % SUM_DEPTH;
    return (position >> shift) | (position << (SUM_DEPTH - shift));
  endfunction

  // Field ring, written as the pixel enters stage 3. The centre RGB of a bypassed pixel goes into an entry of
  // its own, so the narrow path costs one write a pixel.
  localparam int FIELD_W = 2 + 8 + TAG_W;

  logic [FIELD_DEPTH-1:0] field_write;
  logic [FIELD_DEPTH-1:0][FIELD_W-1:0] field;
  logic [FIELD_DEPTH-1:0][29:0] narrow;

  assign field_write = field_entry(field_position, 2);

  for (genvar e = 0; e < FIELD_DEPTH; e++) begin : g_field
    logic field_clk;
    logic narrow_clk;

    dof_clock_gate u_field_gate (
      .clk     (unit_clk),
      .enable  (load[3] & field_write[e]),
      .scan_en (scan_en),
      .gclk    (field_clk)
    );

    dof_clock_gate u_narrow_gate (
      .clk     (unit_clk),
      .enable  (load[3] & bypass_second & field_write[e]),
      .scan_en (scan_en),
      .gclk    (narrow_clk)
    );

    always_ff @(posedge field_clk) begin
      field[e] <= {bypass_second, short_second, coc_second, tag_second};
    end

    always_ff @(posedge narrow_clk) begin
      narrow[e] <= center_rgb;
    end
  end

  // field reads
  function automatic logic [FIELD_W-1:0] field_read(input logic [FIELD_DEPTH-1:0] select,
                                                    input logic [FIELD_DEPTH-1:0][FIELD_W-1:0] entries);
    logic [FIELD_W-1:0] value;
    value = '0;
    for (int e = 0; e < FIELD_DEPTH; e++) begin
      value = value | ({FIELD_W{select[e]}} & entries[e]);
    end
    return value;
  endfunction

  logic [PRODUCT_STAGE:2] bypass;
  logic [PRODUCT_STAGE:2] short;
  logic [FIELD_W-1:0] field_out;
  logic [29:0] narrow_out;

  assign bypass[2] = bypass_second;
  assign short[2] = short_second;

  for (genvar n = 3; n <= PRODUCT_STAGE; n++) begin : g_bypass
    logic [FIELD_W-1:0] field_here;

    assign field_here = field_read(field_entry(field_position, n), field);
    assign bypass[n] = field_here[FIELD_W-1];
    assign short[n] = field_here[FIELD_W-2];
  end

  // the CoC and tag leave the pass from a register, as the line buffer's first stage has no time for the select
  always_ff @(posedge stage_clk[PASS_LATENCY]) begin
    field_out <= field_read(field_entry(field_position, PRODUCT_STAGE), field);
  end

  logic [FIELD_DEPTH-1:0] narrow_select;

  // A read select stays closed while its register will not load, so that the select's output holds still
  // through a run of pixels that do not use it.
  assign narrow_select = field_entry(field_position, PRODUCT_STAGE) & {FIELD_DEPTH{valid[PRODUCT_STAGE] & bypass[PRODUCT_STAGE]}};

  always_comb begin
    narrow_out = 30'd0;
    for (int e = 0; e < FIELD_DEPTH; e++) begin
      narrow_out = narrow_out | ({30{narrow_select[e]}} & narrow[e]);
    end
  end

  assign out_coc = field_out[TAG_W +: 8];
  assign out_tag = field_out[TAG_W-1:0];

  // wide path gates, closed for a bypassed pixel, and the divider's for a short one
  for (genvar n = 3; n <= PRODUCT_STAGE; n++) begin : g_wide
    logic wide_enable;

    if (n >= RECIP_FIRST && n < PRODUCT_STAGE - 1) begin : g_divider
      assign wide_enable = load[n] & ~bypass[n-1] & ~short[n-1];
    end else begin : g_all
      assign wide_enable = load[n] & ~bypass[n-1];
    end

    dof_clock_gate u_wide_gate (
      .clk     (unit_clk),
      .enable  (wide_enable),
      .scan_en (scan_en),
      .gclk    (wide_clk[n])
    );
  end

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
    .enable  (load[3] & ~bypass_second & ~skip_second),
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

  // stages 5 to 12: reciprocal, divided out or read from the table
  logic [71:0] reciprocal;
  logic [8:0] carried_divisor;

  dof_reciprocal #(
    .DIVISOR_W (WEIGHT_SUM_W),
    .COPIES    (3)
  ) u_reciprocal (
    .stage_clk     (wide_clk[PRODUCT_STAGE-1:RECIP_FIRST]),
    .divisor       (weight_sum),
    .use_table     (short[PRODUCT_STAGE-2]),
    .table_divisor (carried_divisor),
    .quotient      (reciprocal)
  );

  // Sum ring. The channel sums wait beside the reciprocal in one entry, written entering stage 5 and read
  // entering stage 12, when the next pixel may take the same entry.
  logic [SUM_DEPTH-1:0] sum_write;
  logic [SUM_DEPTH-1:0] sum_select;
  logic [SUM_DEPTH-1:0][3*SUM_W-1:0] held_sum;
  logic [3*SUM_W-1:0] carried_sum;
  logic [SUM_DEPTH-1:0] divisor_select;
  logic [SUM_DEPTH-1:0][8:0] held_divisor;

  assign sum_write = sum_entry(sum_position, RECIP_FIRST - 1);
  assign sum_select = sum_entry(sum_position, PRODUCT_STAGE - 2) & {SUM_DEPTH{valid[PRODUCT_STAGE-2] & ~bypass[PRODUCT_STAGE-2]}};
  assign divisor_select = sum_entry(sum_position, PRODUCT_STAGE - 2) & {SUM_DEPTH{valid[PRODUCT_STAGE-2] & short[PRODUCT_STAGE-2]}};

  for (genvar e = 0; e < SUM_DEPTH; e++) begin : g_sum_entry
    logic sum_clk;

    dof_clock_gate u_sum_gate (
      .clk     (unit_clk),
      .enable  (load[RECIP_FIRST] & ~bypass[RECIP_FIRST-1] & sum_write[e]),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      held_sum[e] <= channel_sum;
    end

    // a short pixel's divisor, which is below 2^9
    logic divisor_clk;

    dof_clock_gate u_divisor_gate (
      .clk     (unit_clk),
      .enable  (load[RECIP_FIRST] & short[RECIP_FIRST-1] & sum_write[e]),
      .scan_en (scan_en),
      .gclk    (divisor_clk)
    );

    always_ff @(posedge divisor_clk) begin
      held_divisor[e] <= weight_sum[8:0];
    end
  end

  always_comb begin
    carried_sum = '0;
    carried_divisor = '0;
    for (int e = 0; e < SUM_DEPTH; e++) begin
      carried_sum = carried_sum | ({3*SUM_W{sum_select[e]}} & held_sum[e]);
      carried_divisor = carried_divisor | ({9{divisor_select[e]}} & held_divisor[e]);
    end
  end

  // stages 12 to 14: normalization
  for (genvar ch = 0; ch < 3; ch++) begin : g_normalize
    dof_normalize #(
      .SUM_W (SUM_W)
    ) u_normalize (
      .operand_clk  (wide_clk[PRODUCT_STAGE-1]),
      .product_clk  (wide_clk[PRODUCT_STAGE]),
      .result_clk   (stage_clk[PASS_LATENCY]),
      .bypass       (bypass[PRODUCT_STAGE]),
      .bypass_value (narrow_out[10*ch +: 10]),
      .sum          (carried_sum[ch*SUM_W +: SUM_W]),
      .reciprocal   (reciprocal[24*ch +: 24]),
      .result       (out_rgb[10*ch +: 10])
    );
  end

endmodule
