module dof_coc #(
  parameter int TAPS = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_mask,
  input  logic        in_rowerr,
  input  logic [7:0]  in_col,
  input  logic [29:0] in_rgb,
  input  logic [9:0]  in_disp,

  input  logic [9:0]  cfg_focus,
  input  logic [7:0]  cfg_gain,
  input  logic [3:0]  cfg_radius,
  input  logic [3:0]  cfg_ramp,

  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_rowerr,
  output logic [7:0]  out_col,
  output logic [29:0] out_rgb,
  output logic [7:0]  out_coc,
  output logic [3:0]  out_ramp
);

  localparam int RADIUS = (TAPS - 1) / 2;

  // valid bits
  logic        product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else if (advance) begin
      product_valid <= in_valid;
      out_valid     <= product_valid;
    end
  end

  // saturation limit and ramp copy
  logic [3:0]  radius_clamped;
  logic [5:0]  limit;
  logic        config_gclk;

  always_comb begin
    if (cfg_radius == 4'd0) begin
      radius_clamped = 4'd1;
    end else if (cfg_radius > 4'(RADIUS)) begin
      radius_clamped = 4'(RADIUS);
    end else begin
      radius_clamped = cfg_radius;
    end
  end

  dof_clock_gate u_config_gate (
    .clk     (clk),
    .enable  ((advance & in_valid & in_sof) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (!rst_n) begin
      limit    <= 6'(4 * RADIUS);
      out_ramp <= 4'd0;
    end else begin
      limit    <= {radius_clamped, 2'b00};
      out_ramp <= cfg_ramp;
    end
  end

  // subtract and multiply
  logic signed [10:0] offset;
  logic signed [19:0] product_full;
  logic signed [13:0] product;
  logic [29:0] product_rgb;
  logic        product_sof;
  logic        product_eol;
  logic        product_mask;
  logic        product_rowerr;
  logic [7:0]  product_col;
  logic        tag1_gclk;
  logic        data1_gclk;

  // focus and gain are read from the decoder's copy, which already holds the new frame's values
  // when its start-of-frame beat waits at this input
  assign offset       = signed'({1'b0, in_disp}) - signed'({1'b0, cfg_focus});
  assign product_full = offset * signed'({1'b0, cfg_gain});

  dof_clock_gate u_tag1_gate (
    .clk     (clk),
    .enable  (advance & in_valid),
    .scan_en (scan_en),
    .gclk    (tag1_gclk)
  );

  always_ff @(posedge tag1_gclk) begin
    product_sof    <= in_sof;
    product_eol    <= in_eol;
    product_mask   <= in_mask;
    product_rowerr <= in_rowerr;
    product_col    <= in_col;
  end

  // masked beats leave the product closed, their CoC and RGB are forced to zero in the next stage
  dof_clock_gate u_data1_gate (
    .clk     (clk),
    .enable  (advance & in_valid & ~in_mask),
    .scan_en (scan_en),
    .gclk    (data1_gclk)
  );

  always_ff @(posedge data1_gclk) begin
    product     <= product_full[18:5];
    product_rgb <= in_rgb;
  end

  // round half up and saturate
  logic signed [12:0] rounded;
  logic signed [12:0] high;
  logic signed [12:0] low;
  logic [7:0]  coc_next;
  logic        tag2_gclk;

  assign rounded = product[13:1] + 13'(product[0]);
  assign high    = signed'({7'd0, limit});
  assign low     = -high;

  always_comb begin
    if (product_mask) begin
      coc_next = 8'd0;
    end else if (rounded > high) begin
      coc_next = 8'(high);
    end else if (rounded < low) begin
      coc_next = 8'(low);
    end else begin
      coc_next = 8'(rounded);
    end
  end

  dof_clock_gate u_tag2_gate (
    .clk     (clk),
    .enable  (advance & product_valid),
    .scan_en (scan_en),
    .gclk    (tag2_gclk)
  );

  always_ff @(posedge tag2_gclk) begin
    out_sof    <= product_sof;
    out_eol    <= product_eol;
    out_rowerr <= product_rowerr;
    out_col    <= product_col;
    out_coc    <= coc_next;
    out_rgb    <= product_mask ? 30'd0 : product_rgb;
  end

endmodule
