module dof_input_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,
  input  logic        scan_en,

  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [39:0] s_tdata,
  input  logic [2:0]  s_tuser,
  input  logic        s_tlast,

  output logic        m_tvalid,
  input  logic        m_tready,
  output logic [39:0] m_tdata,
  output logic [2:0]  m_tuser,
  output logic        m_tlast
);

  logic        skid_valid;
  logic [43:0] skid_beat;
  logic [43:0] main_beat;
  logic        accept;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        main_gclk;
  logic        skid_gclk;

  assign accept    = s_tvalid & s_tready;
  assign main_free = ~m_tvalid | m_tready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tvalid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        m_tvalid <= skid_valid | accept;
      end
      if (main_free) begin
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // ready falls one edge ahead of the slice's reset
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      s_tready <= 1'b0;
    end else if (main_free) begin
      s_tready <= 1'b1;
    end else if (accept) begin
      s_tready <= 1'b0;
    end
  end

  // beat registers
  dof_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_gclk)
  );

  dof_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge main_gclk) begin
    if (skid_valid) begin
      main_beat <= skid_beat;
    end else begin
      main_beat <= {s_tlast, s_tuser, s_tdata};
    end
  end

  always_ff @(posedge skid_gclk) begin
    skid_beat <= {s_tlast, s_tuser, s_tdata};
  end

  assign m_tdata = main_beat[39:0];
  assign m_tuser = main_beat[42:40];
  assign m_tlast = main_beat[43];

endmodule
