module dof_hwindow #(
  parameter int TAPS = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               in_valid,
  input  logic               in_sof,
  input  logic               in_eol,
  input  logic               in_rowerr,
  input  logic [7:0]         in_col,
  input  logic [29:0]        in_rgb,
  input  logic [7:0]         in_coc,
  input  logic [3:0]         in_ramp,

  output logic               pass_valid,
  output logic [TAPS-1:0]    tap_off,
  output logic [TAPS-1:0]    center,
  output logic [4*TAPS-1:0]  tap_dist,
  output logic [8*TAPS-1:0]  tap_coc,
  output logic [30*TAPS-1:0] tap_rgb,
  output logic [3:0]         ramp,
  output logic [10:0]        tag
);

  localparam int RADIUS = (TAPS - 1) / 2;

  logic [TAPS-2:0] entry_valid;
  logic [TAPS-2:0] entry_eol;
  logic [29:0]     entry_rgb [TAPS];
  logic [7:0]      entry_coc [TAPS];
  logic [RADIUS:0] entry_sof;
  logic [RADIUS:0] entry_rowerr;
  logic [7:0]      entry_col [RADIUS+1];

  // row-end flush
  logic [3:0]      flush_left;
  logic            flush;
  logic            shift_due;
  logic            shift;
  logic [TAPS-1:0] next_valid;
  logic [TAPS-1:0] next_eol;

  assign flush      = (flush_left != 4'd0) & ~in_valid;
  assign shift_due  = in_valid | flush;
  assign shift      = advance & shift_due;
  assign next_valid = {entry_valid, in_valid};
  assign next_eol   = {entry_eol, in_eol};

  // a beat that is not a row end cancels the flush still due from the row before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_left  <= 4'd0;
      pass_valid  <= 1'b0;
      entry_valid <= '0;
    end else if (advance) begin
      if (in_valid) begin
        flush_left <= in_eol ? 4'(RADIUS) : 4'd0;
      end else if (flush) begin
        flush_left <= flush_left - 4'd1;
      end
      pass_valid <= shift_due & next_valid[RADIUS];
      if (shift_due) begin
        entry_valid <= next_valid[TAPS-2:0];
      end
    end
  end

  // An older entry takes a pixel's word only while the pixel can still weigh there, which the reach rule
  // decides from its CoC. The live bit and the row end move with every shift, so tap masks stay exact.
  logic [TAPS-1:RADIUS+1] need;
  logic [TAPS-1:RADIUS+1] entry_live;
  logic [TAPS-1:0]        next_live;
  logic                   older_gclk;

  for (genvar i = RADIUS + 1; i < TAPS; i++) begin : g_need
    logic [7:0] magnitude;
    logic       earlier_live;

    assign magnitude = entry_coc[i-1][7] ? 8'(-entry_coc[i-1]) : entry_coc[i-1];

    if (i == RADIUS + 1) begin : g_center
      assign earlier_live = entry_valid[RADIUS];
    end else begin : g_older
      assign earlier_live = entry_live[i-1];
    end

    assign need[i] = earlier_live & (magnitude >= 8'(4 * (i - RADIUS) - 3));
  end

  assign next_live = {need, {(RADIUS + 1){1'b1}}};

  dof_clock_gate u_older_gate (
    .clk     (clk),
    .enable  (shift | ~rst_n),
    .scan_en (scan_en),
    .gclk    (older_gclk)
  );

  always_ff @(posedge older_gclk) begin
    if (!rst_n) begin
      entry_live <= '0;
    end else begin
      entry_live <= need;
    end
  end

  // entries
  logic [TAPS-1:0] entry_gclk;

  for (genvar i = 0; i < TAPS; i++) begin : g_entry
    logic [37:0] word;
    logic [37:0] word_in;
    logic        load;

    if (i == 0) begin : g_first
      assign word_in = {in_coc, in_rgb};
      assign load    = advance & in_valid;
    end else if (i <= RADIUS) begin : g_next
      assign word_in = {entry_coc[i-1], entry_rgb[i-1]};
      assign load    = shift & entry_valid[i-1];
    end else begin : g_older
      assign word_in = {entry_coc[i-1], entry_rgb[i-1]};
      assign load    = shift & entry_valid[i-1] & need[i];
    end

    dof_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_gclk[i])
    );

    always_ff @(posedge entry_gclk[i]) begin
      word <= word_in;
    end

    assign entry_coc[i] = word[37:30];
    assign entry_rgb[i] = word[29:0];

    // row end, not needed in the oldest entry, which leaves at the next shift
    if (i <= RADIUS) begin : g_row_end
      logic row_end;

      always_ff @(posedge entry_gclk[i]) begin
        row_end <= next_eol[i];
      end

      assign entry_eol[i] = row_end;
    end else if (i < TAPS - 1) begin : g_older_row_end
      logic row_end;

      always_ff @(posedge older_gclk) begin
        row_end <= next_eol[i];
      end

      assign entry_eol[i] = row_end;
    end

    // centre tag, needed up to the centre only
    if (i <= RADIUS) begin : g_tag
      logic [9:0] tag_word;
      logic [9:0] tag_in;

      if (i == 0) begin : g_first
        assign tag_in = {in_sof, in_rowerr, in_col};
      end else begin : g_next
        assign tag_in = {entry_sof[i-1], entry_rowerr[i-1], entry_col[i-1]};
      end

      always_ff @(posedge entry_gclk[i]) begin
        tag_word <= tag_in;
      end

      assign entry_sof[i]    = tag_word[9];
      assign entry_rowerr[i] = tag_word[8];
      assign entry_col[i]    = tag_word[7:0];
    end
  end

  // ramp copy for the horizontal pass
  logic            ramp_gclk;

  dof_clock_gate u_ramp_gate (
    .clk     (clk),
    .enable  ((shift & entry_valid[RADIUS-1] & entry_sof[RADIUS-1]) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (ramp_gclk)
  );

  always_ff @(posedge ramp_gclk) begin
    if (!rst_n) begin
      ramp <= 4'd0;
    end else begin
      ramp <= in_ramp;
    end
  end

  // tap masks, formed from the window as it will stand after the shift
  logic [TAPS-1:0] next_row_end;
  logic [TAPS-1:0] next_off;
  logic            off_gclk;

  assign next_row_end = next_valid & next_eol;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      next_off[i] = ~next_valid[i] | ~next_live[i];
      if (i < RADIUS) begin
        for (int j = i + 1; j <= RADIUS; j++) begin
          next_off[i] = next_off[i] | next_row_end[j];
        end
      end else if (i > RADIUS) begin
        for (int j = RADIUS + 1; j <= i; j++) begin
          next_off[i] = next_off[i] | next_row_end[j];
        end
      end
    end
  end

  dof_clock_gate u_off_gate (
    .clk     (clk),
    .enable  (shift | ~rst_n),
    .scan_en (scan_en),
    .gclk    (off_gclk)
  );

  always_ff @(posedge off_gclk) begin
    if (!rst_n) begin
      tap_off <= '1;
    end else begin
      tap_off <= next_off;
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    assign center[i]           = i == RADIUS;
    assign tap_dist[4*i +: 4]  = 4'(i < RADIUS ? RADIUS - i : i - RADIUS);
    assign tap_coc[8*i +: 8]   = entry_coc[i];
    assign tap_rgb[30*i +: 30] = entry_rgb[i];
  end

  // centre tag to the horizontal pass
  assign tag = {entry_sof[RADIUS], entry_eol[RADIUS], entry_rowerr[RADIUS], entry_col[RADIUS]};

endmodule
