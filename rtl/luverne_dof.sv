module luverne_dof #(
  parameter int TAPS = 17
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [39:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [39:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int RADIUS = (TAPS - 1) / 2;

  function automatic logic [TAPS-1:0] far_taps();
    logic [TAPS-1:0] taps;
    for (int i = 0; i < TAPS; i++)
      taps[i] = (i < RADIUS - 3) || (i > RADIUS + 3);
    return taps;
  endfunction

  function automatic logic [TAPS-1:0] upper_slots();
    logic [TAPS-1:0] slots;
    for (int i = 0; i < TAPS; i++)
      slots[i] = i > RADIUS;
    return slots;
  endfunction

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset tree, one leaf per section
  logic [7:0] rst_n;
  logic       ready_rst_n;

  dof_reset #(
    .LEAVES (8)
  ) u_reset (
    .clk         (core_clk),
    .core_rst_n  (core_rst_n),
    .rst_n       (rst_n),
    .early_rst_n (ready_rst_n)
  );

  logic advance;

  // input slice
  logic        slice_valid;
  logic        slice_ready;
  logic [39:0] slice_data;
  logic [2:0]  slice_user;
  logic        slice_last;

  dof_input_slice u_input_slice (
    .clk         (core_clk),
    .rst_n       (rst_n[0]),
    .ready_rst_n (ready_rst_n),
    .scan_en     (scan_en),
    .s_tvalid    (s_axis_tvalid),
    .s_tready    (s_axis_tready),
    .s_tdata     (s_axis_tdata),
    .s_tuser     (s_axis_tuser),
    .s_tlast     (s_axis_tlast),
    .m_tvalid    (slice_valid),
    .m_tready    (slice_ready),
    .m_tdata     (slice_data),
    .m_tuser     (slice_user),
    .m_tlast     (slice_last)
  );

  // packets, rows and frames
  logic        beat_valid;
  logic        beat_sof;
  logic        beat_eol;
  logic        beat_mask;
  logic        beat_rowerr;
  logic [7:0]  beat_col;
  logic [29:0] beat_rgb;
  logic [9:0]  beat_disp;
  logic [9:0]  cfg_focus;
  logic [7:0]  cfg_gain;
  logic [3:0]  cfg_radius;
  logic [3:0]  cfg_ramp;

  dof_decode #(
    .TAPS (TAPS)
  ) u_decode (
    .clk        (core_clk),
    .rst_n      (rst_n[1]),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (slice_valid),
    .in_ready   (slice_ready),
    .in_data    (slice_data),
    .in_user    (slice_user),
    .in_last    (slice_last),
    .out_valid  (beat_valid),
    .out_sof    (beat_sof),
    .out_eol    (beat_eol),
    .out_mask   (beat_mask),
    .out_rowerr (beat_rowerr),
    .out_col    (beat_col),
    .out_rgb    (beat_rgb),
    .out_disp   (beat_disp),
    .cfg_focus  (cfg_focus),
    .cfg_gain   (cfg_gain),
    .cfg_radius (cfg_radius),
    .cfg_ramp   (cfg_ramp)
  );

  // circle of confusion
  logic        coc_valid;
  logic        coc_sof;
  logic        coc_eol;
  logic        coc_rowerr;
  logic [7:0]  coc_col;
  logic [29:0] coc_rgb;
  logic [7:0]  coc_value;
  logic [3:0]  coc_ramp;

  dof_coc #(
    .TAPS (TAPS)
  ) u_coc (
    .clk        (core_clk),
    .rst_n      (rst_n[2]),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (beat_valid),
    .in_sof     (beat_sof),
    .in_eol     (beat_eol),
    .in_mask    (beat_mask),
    .in_rowerr  (beat_rowerr),
    .in_col     (beat_col),
    .in_rgb     (beat_rgb),
    .in_disp    (beat_disp),
    .cfg_focus  (cfg_focus),
    .cfg_gain   (cfg_gain),
    .cfg_radius (cfg_radius),
    .cfg_ramp   (cfg_ramp),
    .out_valid  (coc_valid),
    .out_sof    (coc_sof),
    .out_eol    (coc_eol),
    .out_rowerr (coc_rowerr),
    .out_col    (coc_col),
    .out_rgb    (coc_rgb),
    .out_coc    (coc_value),
    .out_ramp   (coc_ramp)
  );

  // horizontal window
  logic               window_valid;
  logic [TAPS-1:0]    window_off;
  logic [TAPS-1:0]    window_center;
  logic [4*TAPS-1:0]  window_dist;
  logic [8*TAPS-1:0]  window_coc;
  logic [30*TAPS-1:0] window_rgb;
  logic [3:0]         window_ramp;
  logic [10:0]        window_tag;

  dof_hwindow #(
    .TAPS (TAPS)
  ) u_hwindow (
    .clk        (core_clk),
    .rst_n      (rst_n[3]),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (coc_valid),
    .in_sof     (coc_sof),
    .in_eol     (coc_eol),
    .in_rowerr  (coc_rowerr),
    .in_col     (coc_col),
    .in_rgb     (coc_rgb),
    .in_coc     (coc_value),
    .in_ramp    (coc_ramp),
    .pass_valid (window_valid),
    .tap_off    (window_off),
    .center     (window_center),
    .tap_dist   (window_dist),
    .tap_coc    (window_coc),
    .tap_rgb    (window_rgb),
    .ramp       (window_ramp),
    .tag        (window_tag)
  );

  // horizontal pass
  // the ramp rides with each result, so that the vertical copy follows the frame even for frames shorter than the pass
  logic        row_valid;
  logic [29:0] row_rgb;
  logic [7:0]  row_coc;
  logic [14:0] row_tag;

  dof_pass #(
    .TAPS    (TAPS),
    .GROUP_B (far_taps()),
    .TAG_W   (15)
  ) u_horizontal (
    .clk       (core_clk),
    .rst_n     (rst_n[4]),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (window_valid),
    .tap_off   (window_off),
    .center    (window_center),
    .tap_dist  (window_dist),
    .tap_coc   (window_coc),
    .tap_rgb   (window_rgb),
    .ramp      (window_ramp),
    .in_tag    ({window_ramp, window_tag}),
    .out_valid (row_valid),
    .out_rgb   (row_rgb),
    .out_coc   (row_coc),
    .out_tag   (row_tag)
  );

  // line buffer
  logic               column_valid;
  logic [TAPS-1:0]    column_off;
  logic [TAPS-1:0]    column_center;
  logic [4*TAPS-1:0]  column_dist;
  logic [8*TAPS-1:0]  column_coc;
  logic [30*TAPS-1:0] column_rgb;
  logic [3:0]         column_ramp;
  logic [2:0]         column_tag;

  dof_linebuf #(
    .TAPS (TAPS)
  ) u_linebuf (
    .clk        (core_clk),
    .rst_n      (rst_n[5]),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (row_valid),
    .in_rgb     (row_rgb),
    .in_coc     (row_coc),
    .in_sof     (row_tag[10]),
    .in_eol     (row_tag[9]),
    .in_rowerr  (row_tag[8]),
    .in_col     (row_tag[7:0]),
    .in_ramp    (row_tag[14:11]),
    .out_valid  (column_valid),
    .tap_off    (column_off),
    .center     (column_center),
    .tap_dist   (column_dist),
    .tap_coc    (column_coc),
    .tap_rgb    (column_rgb),
    .ramp       (column_ramp),
    .out_sof    (column_tag[2]),
    .out_eol    (column_tag[1]),
    .out_rowerr (column_tag[0])
  );

  // vertical pass
  logic        pixel_valid;
  logic [29:0] pixel_rgb;
  logic [7:0]  pixel_coc;
  logic [2:0]  pixel_tag;

  dof_pass #(
    .TAPS    (TAPS),
    .GROUP_B (upper_slots()),
    .TAG_W   (3)
  ) u_vertical (
    .clk       (core_clk),
    .rst_n     (rst_n[6]),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (column_valid),
    .tap_off   (column_off),
    .center    (column_center),
    .tap_dist  (column_dist),
    .tap_coc   (column_coc),
    .tap_rgb   (column_rgb),
    .ramp      (column_ramp),
    .in_tag    (column_tag),
    .out_valid (pixel_valid),
    .out_rgb   (pixel_rgb),
    .out_coc   (pixel_coc),
    .out_tag   (pixel_tag)
  );

  // output slice and advance
  dof_output_slice u_output_slice (
    .clk           (core_clk),
    .rst_n         (rst_n[7]),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (pixel_valid),
    .in_rgb        (pixel_rgb),
    .in_coc        (pixel_coc),
    .in_sof        (pixel_tag[2]),
    .in_eol        (pixel_tag[1]),
    .in_rowerr     (pixel_tag[0]),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
