module dof_decode #(
  parameter int TAPS = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [39:0] in_data,
  input  logic [2:0]  in_user,
  input  logic        in_last,

  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_mask,
  output logic        out_rowerr,
  output logic [7:0]  out_col,
  output logic [29:0] out_rgb,
  output logic [9:0]  out_disp,

  output logic [9:0]  cfg_focus,
  output logic [7:0]  cfg_gain,
  output logic [3:0]  cfg_radius,
  output logic [3:0]  cfg_ramp
);

  localparam int RADIUS = (TAPS - 1) / 2;

  localparam logic [1:0] PIXEL_ROW    = 2'd0;
  localparam logic [1:0] CONFIG       = 2'd1;
  localparam logic [1:0] END_OF_FRAME = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    ROW,
    FILL,
    DRAIN
  } state_t;

  state_t      state;
  logic        packet_start;
  logic        frame_open;
  logic [7:0]  col;
  logic        drain_busy;
  logic [3:0]  drain_rows;
  logic [15:0] period_count;
  logic [15:0] period;

  logic [9:0]  shadow_focus;
  logic [7:0]  shadow_gain;
  logic [3:0]  shadow_radius;
  logic [3:0]  shadow_ramp;
  logic [7:0]  shadow_last_col;
  logic [7:0]  last_col;

  // packet decode
  logic [1:0]  packet_type;
  logic        head;
  logic        head_row;
  logic        head_sof;
  logic        frame_start;
  logic        row_start;
  logic        frame_end;
  logic        config_write;
  logic        hold_input;

  assign packet_type = in_user[2:1];
  assign head        = in_valid & packet_start & (state == IDLE);
  assign head_row    = head & (packet_type == PIXEL_ROW);
  assign head_sof    = head_row & in_user[0];

  assign frame_start  = head_sof & ~frame_open;
  assign row_start    = head_row & (in_user[0] ? ~frame_open : frame_open);
  assign frame_end    = frame_open & (head_sof | (head & (packet_type == END_OF_FRAME)));
  assign config_write = advance & head & (packet_type == CONFIG);

  // a start of frame inside an open frame stays in the slice until the drain is over
  assign hold_input = head_sof & frame_open;
  assign in_ready   = advance & (((state == IDLE) & ~hold_input) | (state == ROW));

  // beat selection
  logic        take;
  logic        real_beat;
  logic        drain_due;
  logic        draining;
  logic        drain_beat;
  logic        emit;
  logic        beat_eol;
  logic        beat_rowerr;
  logic        drain_last_row;

  assign take       = in_ready & in_valid;
  assign real_beat  = take & (row_start | (state == ROW));
  assign drain_due  = period_count >= period;
  // the first drain beat may leave in the cycle that decodes the packet ending the frame
  assign draining   = (state == DRAIN) | frame_end;
  assign drain_beat = advance & draining & (drain_busy | drain_due);
  assign emit       = real_beat | (advance & (state == FILL)) | drain_beat;

  // the first row of a frame already follows the new width, and starts at column 0
  assign beat_eol       = frame_start ? (shadow_last_col == 8'd0) : (col == last_col);
  assign beat_rowerr    = beat_eol & ((state == FILL) | (real_beat & ~in_last));
  assign drain_last_row = drain_rows == 4'(RADIUS - 1);

  // row and frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      packet_start <= 1'b1;
      frame_open   <= 1'b0;
      col          <= 8'd0;
      drain_busy   <= 1'b0;
      drain_rows   <= 4'd0;
    end else if (advance) begin
      if (take) begin
        packet_start <= in_last;
      end

      if (emit) begin
        if (beat_eol) begin
          col <= 8'd0;
        end else begin
          col <= col + 8'd1;
        end
      end

      if (frame_start) begin
        frame_open <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (row_start & ~beat_eol) begin
            if (in_last) begin
              state <= FILL;
            end else begin
              state <= ROW;
            end
          end else if (frame_end) begin
            state <= DRAIN;
          end
        end

        ROW: begin
          if (take) begin
            if (beat_eol) begin
              state <= IDLE;
            end else if (in_last) begin
              state <= FILL;
            end
          end
        end

        FILL: begin
          if (beat_eol) begin
            state <= IDLE;
          end
        end

        default: ;
      endcase

      if (drain_beat) begin
        drain_busy <= ~beat_eol;
        if (beat_eol & drain_last_row) begin
          state      <= IDLE;
          frame_open <= 1'b0;
          drain_rows <= 4'd0;
        end else if (beat_eol) begin
          drain_rows <= drain_rows + 4'd1;
        end
      end
    end
  end

  // row period, in advancing cycles between row starts
  logic        row_begin;
  logic        count_enable;
  logic        count_gclk;
  logic        period_gclk;

  assign row_begin    = row_start & take;
  assign count_enable = advance & (frame_open | frame_start);

  dof_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk) begin
    if (!rst_n) begin
      period_count <= 16'd0;
    end else if (row_begin | (drain_beat & ~drain_busy)) begin
      period_count <= 16'd1;
    end else if (period_count != 16'hffff) begin
      period_count <= period_count + 16'd1;
    end
  end

  dof_clock_gate u_period_gate (
    .clk     (clk),
    .enable  (row_begin | ~rst_n),
    .scan_en (scan_en),
    .gclk    (period_gclk)
  );

  always_ff @(posedge period_gclk) begin
    if (!rst_n) begin
      period <= 16'd0;
    end else if (frame_start) begin
      period <= 16'(shadow_last_col) + 16'd1;
    end else begin
      period <= period_count;
    end
  end

  // configuration shadow and active copy
  logic        shadow_gclk;
  logic        active_gclk;

  dof_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (config_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (shadow_gclk)
  );

  always_ff @(posedge shadow_gclk) begin
    if (!rst_n) begin
      shadow_focus    <= 10'd0;
      shadow_gain     <= 8'd0;
      shadow_radius   <= 4'(RADIUS);
      shadow_ramp     <= 4'd0;
      shadow_last_col <= 8'd255;
    end else begin
      shadow_focus    <= in_data[9:0];
      shadow_gain     <= in_data[17:10];
      shadow_radius   <= in_data[21:18];
      shadow_ramp     <= in_data[25:22];
      shadow_last_col <= in_data[33:26];
    end
  end

  dof_clock_gate u_active_gate (
    .clk     (clk),
    .enable  ((advance & frame_start) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    if (!rst_n) begin
      cfg_focus  <= 10'd0;
      cfg_gain   <= 8'd0;
      cfg_radius <= 4'(RADIUS);
      cfg_ramp   <= 4'd0;
      last_col   <= 8'd255;
    end else begin
      cfg_focus  <= shadow_focus;
      cfg_gain   <= shadow_gain;
      cfg_radius <= shadow_radius;
      cfg_ramp   <= shadow_ramp;
      last_col   <= shadow_last_col;
    end
  end

  // internal beat
  logic        tag_gclk;
  logic        pixel_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= emit;
    end
  end

  dof_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (tag_gclk)
  );

  always_ff @(posedge tag_gclk) begin
    out_sof    <= frame_start;
    out_eol    <= beat_eol;
    out_mask   <= ~real_beat;
    out_rowerr <= beat_rowerr;
    out_col    <= col;
  end

  dof_clock_gate u_pixel_gate (
    .clk     (clk),
    .enable  (real_beat),
    .scan_en (scan_en),
    .gclk    (pixel_gclk)
  );

  always_ff @(posedge pixel_gclk) begin
    out_rgb  <= in_data[29:0];
    out_disp <= in_data[39:30];
  end

endmodule
