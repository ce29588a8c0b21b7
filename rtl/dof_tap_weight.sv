module dof_tap_weight (
  input  logic clk,
  input  logic scan_en,
  input  logic first_clk,
  input  logic first_load,
  input  logic second_load,
  input  logic center,
  input  logic tap_off,
  input  logic [3:0] distance,
  input  logic [7:0] coc,
  input  logic [29:0] rgb,
  input  logic [7:0] center_coc,
  input  logic [3:0] ramp,
  output logic center_held,
  output logic far_held,
  output logic nonzero,
  output logic [2:0] coverage_out,
  output logic [14:0] occlusion_out,
  output logic [35:0] operand
);

  // coverage in quarters, clamp(abs(c) - 4k + 4, 0, 4)
  logic [7:0] magnitude;
  logic [9:0] reach;
  logic [2:0] coverage;
  logic [2:0] coverage_next;

  assign magnitude = coc[7] ? 8'(-coc) : coc;
  assign reach = {2'b00, magnitude} + 10'd4 - {4'b0000, distance, 2'b00};

  always_comb begin
    if (reach[9] || reach == 10'd0) begin
      coverage = 3'd0;
    end else if (reach >= 10'd4) begin
      coverage = 3'd4;
    end else begin
      coverage = reach[2:0];
    end
  end

  assign coverage_next = center ? 3'd4 : (tap_off ? 3'd0 : coverage);

  // Occlusion distance, cc - ct or zero. The subtractor takes zeros while the tap has no coverage, since its
  // result is then never loaded.
  logic can_weigh;
  logic [7:0] tap_operand;
  logic [7:0] center_operand;
  logic [8:0] difference;
  logic [7:0] behind;

  assign can_weigh = coverage_next != 3'd0;
  assign tap_operand = {8{can_weigh}} & coc;
  assign center_operand = {8{can_weigh}} & center_coc;
  assign difference = {center_operand[7], center_operand} - {tap_operand[7], tap_operand};
  assign behind = (difference[8] || center) ? 8'd0 : difference[7:0];

  // stage 1 registers, and RGB and ramp only for a tap that can have weight
  logic rgb_enable;
  logic rgb_clk;
  logic [29:0] rgb_held;
  logic [2:0] coverage_held;
  logic [7:0] behind_held;
  logic [3:0] ramp_held;

  assign rgb_enable = first_load & can_weigh;

  dof_clock_gate u_rgb_gate (
    .clk     (clk),
    .enable  (rgb_enable),
    .scan_en (scan_en),
    .gclk    (rgb_clk)
  );

  always_ff @(posedge first_clk) begin
    coverage_held <= coverage_next;
    center_held <= center;
    far_held <= distance > 4'd3;
  end

  // each tap keeps its own ramp copy, since one register would drive the multipliers of every tap
  always_ff @(posedge rgb_clk) begin
    rgb_held <= rgb;
    behind_held <= behind;
    ramp_held <= ramp;
  end

  // occlusion in sixteenths, zero for a zero weight
  logic [11:0] shade;
  logic blocked;
  logic [4:0] occlusion;

  assign shade = behind_held * ramp_held;
  assign blocked = |shade[11:6];
  assign nonzero = (coverage_held != 3'd0) & ~blocked;
  assign occlusion = nonzero ? 5'd16 - {1'b0, shade[5:2]} : 5'd0;

  // RGB times coverage
  logic [35:0] scaled;

  for (genvar ch = 0; ch < 3; ch++) begin : g_scale
    logic [9:0] channel;
    logic [11:0] single;
    logic [11:0] double;

    assign channel = rgb_held[10*ch +: 10];
    assign single = ({12{coverage_held[0]}} & {2'b00, channel}) | ({12{coverage_held[2]}} & {channel, 2'b00});
    assign double = {12{coverage_held[1]}} & {1'b0, channel, 1'b0};
    assign scaled[12*ch +: 12] = single + double;
  end

  // Stage 2 gates. The occlusion loads while the weight is or was nonzero, so that a zero weight holds zero
  // unclocked, and the operand and coverage load only for a nonzero weight.
  logic held_nonzero;
  logic weight_enable;
  logic operand_enable;
  logic weight_clk;
  logic operand_clk;

  assign held_nonzero = |occlusion_out;
  assign weight_enable = second_load & (nonzero | held_nonzero);
  assign operand_enable = second_load & nonzero;

  dof_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (weight_enable),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  dof_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (operand_enable),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  // one occlusion copy per colour channel
  always_ff @(posedge weight_clk) begin
    occlusion_out <= {3{occlusion}};
  end

  always_ff @(posedge operand_clk) begin
    operand <= scaled;
    coverage_out <= coverage_held;
  end

endmodule
