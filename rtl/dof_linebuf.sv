module dof_linebuf #(
  parameter int TAPS = 15
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,

  input  logic                in_valid,
  input  logic [29:0]         in_rgb,
  input  logic [7:0]          in_coc,
  input  logic                in_sof,
  input  logic                in_eol,
  input  logic                in_rowerr,
  input  logic [7:0]          in_col,
  input  logic [3:0]          in_ramp,

  output logic                out_valid,
  output logic [TAPS-1:0]     tap_off,
  output logic [TAPS-1:0]     center,
  output logic [4*TAPS-1:0]   tap_dist,
  output logic [8*TAPS-1:0]   tap_coc,
  output logic [30*TAPS-1:0]  tap_rgb,
  output logic [3:0]          ramp,
  output logic                out_sof,
  output logic                out_eol,
  output logic                out_rowerr
);

  localparam int RADIUS = (TAPS - 1) / 2;
  localparam int DISTANCE_W = $clog2(RADIUS + 1);

  typedef logic [TAPS-1:0][DISTANCE_W-1:0] distances_t;

  // slot s holds the row written age = (write slot - s) mod TAPS rows ago
  function automatic distances_t slot_distances(input logic [TAPS-1:0] write_onehot);
    distances_t distance;
    for (int s = 0; s < TAPS; s++) begin
      distance[s] = '0;
      for (int age = 0; age < TAPS; age++) begin
        if (write_onehot[(s + age) % TAPS])
          distance[s] = distance[s] | DISTANCE_W'(age < RADIUS ? RADIUS - age : age - RADIUS);
      end
    end
    return distance;
  endfunction

  function automatic logic [TAPS-1:0] center_slot(input logic [TAPS-1:0] write_onehot);
    logic [TAPS-1:0] center_onehot;
    for (int s = 0; s < TAPS; s++)
      center_onehot[s] = write_onehot[(s + RADIUS) % TAPS];
    return center_onehot;
  endfunction

  // l0: horizontal result, broadcast to the write port
  logic                  valid0;
  logic                  gclk0;
  logic [29:0]           rgb0;
  logic [7:0]            coc0;
  logic                  sof0;
  logic                  eol0;
  logic                  rowerr0;
  logic [7:0]            col0;
  logic                  row_start0;
  logic [DISTANCE_W-1:0] reach0;
  logic [3:0]            frame_ramp;
  logic [7:0]            coc_magnitude;

  // a pixel reaches distance k only if abs(coc) >= 4k - 3, so the table keeps ceil(abs(coc) / 4)
  assign coc_magnitude = in_coc[7] ? 8'(-in_coc) : in_coc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid0 <= 1'b0;
    else if (advance)
      valid0 <= in_valid;
  end

  dof_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (advance & in_valid),
    .scan_en (scan_en),
    .gclk    (gclk0)
  );

  always_ff @(posedge gclk0) begin
    rgb0       <= in_rgb;
    coc0       <= in_coc;
    sof0       <= in_sof;
    eol0       <= in_eol;
    rowerr0    <= in_rowerr;
    col0       <= in_col;
    row_start0 <= in_col == 8'd0;
    reach0     <= DISTANCE_W'((coc_magnitude + 8'd3) >> 2);
    if (in_sof)
      frame_ramp <= in_ramp;
  end

  // slot table
  logic [TAPS-1:0]   write_slot;
  logic [TAPS-1:0]   slot_valid;
  logic [TAPS-1:0]   slot_rowerr;
  logic [TAPS-1:0]   valid_after;
  distances_t        reach_after;
  logic              table_write;

  assign table_write = advance & valid0;
  assign valid_after = write_slot | (slot_valid & {TAPS{~sof0}});

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= '0;
    else if (table_write)
      slot_valid <= valid_after;
  end

  for (genvar s = 0; s < TAPS; s++) begin : g_table
    logic                  gclk_slot;
    logic [DISTANCE_W-1:0] reach;
    logic                  rowerr;

    assign reach_after[s] = (write_slot[s] & (row_start0 | (reach0 > reach))) ? reach0 : reach;

    dof_clock_gate u_gate_slot (
      .clk     (clk),
      .enable  (table_write & write_slot[s]),
      .scan_en (scan_en),
      .gclk    (gclk_slot)
    );

    always_ff @(posedge gclk_slot) begin
      reach <= reach_after[s];
      if (eol0)
        rowerr <= rowerr0;
    end

    assign slot_rowerr[s] = rowerr;
  end

  // reads of the next row, prepared at each row end so that the macro pins see only registers
  logic [TAPS-1:0] row_read;
  logic            row_center_valid;
  logic [TAPS-1:0] write_next;
  distances_t      distance_next;
  logic [TAPS-1:0] read_next;

  assign write_next    = {write_slot[TAPS-2:0], write_slot[TAPS-1]};
  assign distance_next = slot_distances(write_next);

  always_comb begin
    for (int s = 0; s < TAPS; s++)
      read_next[s] = valid_after[s] & (distance_next[s] <= reach_after[s]);
  end

  // the start-of-frame result clears the rest of its row, whose centres lie above the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot       <= TAPS'(1);
      row_read         <= '0;
      row_center_valid <= 1'b0;
    end
    else if (table_write & eol0) begin
      write_slot       <= write_next;
      row_read         <= read_next;
      row_center_valid <= |(center_slot(write_next) & valid_after);
    end
    else if (table_write & sof0) begin
      row_read         <= '0;
      row_center_valid <= 1'b0;
    end
  end

  // output beats and their tags
  logic            beat0;
  logic            first_pending;

  assign beat0 = valid0 & ~sof0 & row_center_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_pending <= 1'b0;
    else if (table_write)
      first_pending <= sof0 | (first_pending & ~beat0);
  end

  // sram ports
  // in a stall the macros repeat the last access with we low, because a cycle without ce leaves rd_out unknown
  logic                  gclk_access;
  logic [7:0]            last_addr;
  logic [TAPS-1:0]       last_ce;
  logic [TAPS-1:0]       access_ce;
  logic [TAPS-1:0]       sram_ce;
  logic [TAPS-1:0]       sram_we;
  logic [7:0]            sram_addr;
  logic [63:0]           sram_wd;
  logic [TAPS-1:0][63:0] sram_rd;

  assign access_ce = (write_slot & {TAPS{valid0}}) | (row_read & {TAPS{beat0}});
  assign sram_ce   = advance ? access_ce : last_ce;
  assign sram_we   = write_slot & {TAPS{table_write}};
  assign sram_addr = advance ? col0 : last_addr;
  assign sram_wd   = {26'd0, coc0, rgb0};

  dof_clock_gate u_gate_access (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (gclk_access)
  );

  always_ff @(posedge gclk_access) begin
    last_addr <= col0;
    last_ce   <= access_ce;
  end

  for (genvar s = 0; s < TAPS; s++) begin : g_slot
    dof_sram u_sram (
      .clk     (clk),
      .ce_in   (sram_ce[s]),
      .we_in   (sram_we[s]),
      .addr_in (sram_addr),
      .wd_in   (sram_wd),
      .rd_out  (sram_rd[s])
    );
  end

  // l1: beside the sram access
  logic            valid1;
  logic            gclk1;
  logic [29:0]     rgb1;
  logic [7:0]      coc1;
  logic [TAPS-1:0] read1;
  logic [TAPS-1:0] write_slot1;
  logic            sof1;
  logic            eol1;
  logic            rowerr1;
  logic            frame_start1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1       <= 1'b0;
      frame_start1 <= 1'b0;
    end
    else if (advance) begin
      valid1       <= beat0;
      frame_start1 <= valid0 & sof0;
    end
  end

  dof_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (advance & beat0),
    .scan_en (scan_en),
    .gclk    (gclk1)
  );

  always_ff @(posedge gclk1) begin
    rgb1        <= rgb0;
    coc1        <= coc0;
    read1       <= write_slot | row_read;
    write_slot1 <= write_slot;
    sof1        <= first_pending;
    eol1        <= eol0;
    rowerr1     <= eol0 & |(center_slot(write_slot) & slot_rowerr);
  end

  // vertical ramp, switched once the previous frame's beats have left l2
  logic gclk_ramp;

  dof_clock_gate u_gate_ramp (
    .clk     (clk),
    .enable  (advance & frame_start1),
    .scan_en (scan_en),
    .gclk    (gclk_ramp)
  );

  always_ff @(posedge gclk_ramp) begin
    ramp <= frame_ramp;
  end

  // l2: read data registered at the macros, current row in the write slot's tap
  logic            valid2;
  logic            gclk2;
  distances_t      distance2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else if (advance)
      valid2 <= valid1;
  end

  dof_clock_gate u_gate2 (
    .clk     (clk),
    .enable  (advance & valid1),
    .scan_en (scan_en),
    .gclk    (gclk2)
  );

  always_ff @(posedge gclk2) begin
    tap_off    <= ~read1;
    center     <= center_slot(write_slot1);
    distance2  <= slot_distances(write_slot1);
    out_sof    <= sof1;
    out_eol    <= eol1;
    out_rowerr <= rowerr1;
  end

  for (genvar s = 0; s < TAPS; s++) begin : g_read
    logic gclk_read;

    logic [7:0]  read_coc;
    logic [29:0] read_rgb;

    dof_clock_gate u_gate_read (
      .clk     (clk),
      .enable  (advance & valid1 & read1[s]),
      .scan_en (scan_en),
      .gclk    (gclk_read)
    );

    always_ff @(posedge gclk_read) begin
      if (write_slot1[s]) begin
        read_coc <= coc1;
        read_rgb <= rgb1;
      end
      else begin
        read_coc <= sram_rd[s][37:30];
        read_rgb <= sram_rd[s][29:0];
      end
    end

    assign tap_coc[8*s +: 8]   = read_coc;
    assign tap_rgb[30*s +: 30] = read_rgb;
    assign tap_dist[4*s +: 4]  = 4'(distance2[s]);
  end

  assign out_valid = valid2;

endmodule
