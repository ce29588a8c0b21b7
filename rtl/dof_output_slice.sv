module dof_output_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        advance,

  input  logic        in_valid,
  input  logic [29:0] in_rgb,
  input  logic [7:0]  in_coc,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_rowerr,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [39:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast
);

  logic        spare_valid;
  logic        push;
  logic        pop;
  logic        head_from_input;
  logic        head_from_spare;
  logic        spare_load;
  logic        spare_valid_next;

  assign push             = advance & in_valid;
  assign pop              = m_axis_tvalid & m_axis_tready;
  assign head_from_spare  = pop & spare_valid;
  assign head_from_input  = push & (~m_axis_tvalid | pop);
  assign spare_load       = push & m_axis_tvalid & ~pop;
  assign spare_valid_next = spare_load | (spare_valid & ~pop);

  // the pipeline moves only while the spare is empty, so a beat still in flight at a stall always has a place
  assign advance = ~spare_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid   <= 1'b0;
    end
    else begin
      m_axis_tvalid <= push | spare_valid | (m_axis_tvalid & ~pop);
      spare_valid   <= spare_valid_next;
    end
  end

  // spare entry
  logic        spare_gclk;
  logic [29:0] spare_rgb;
  logic [7:0]  spare_coc;
  logic        spare_sof;
  logic        spare_eol;
  logic        spare_rowerr;

  dof_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_rgb    <= in_rgb;
    spare_coc    <= in_coc;
    spare_sof    <= in_sof;
    spare_eol    <= in_eol;
    spare_rowerr <= in_rowerr;
  end

  // head entry
  logic        head_gclk;
  logic [29:0] head_rgb;
  logic [7:0]  head_coc;

  dof_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_from_spare | head_from_input),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (head_from_spare) begin
      head_rgb <= spare_rgb;
      head_coc <= spare_coc;
    end
    else begin
      head_rgb <= in_rgb;
      head_coc <= in_coc;
    end
  end

  // the head's tlast and tuser are reset, so they are known from the first cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'b00;
    end
    else if (head_from_spare) begin
      m_axis_tlast <= spare_eol;
      m_axis_tuser <= {spare_rowerr, spare_sof};
    end
    else if (head_from_input) begin
      m_axis_tlast <= in_eol;
      m_axis_tuser <= {in_rowerr, in_sof};
    end
  end

  assign m_axis_tdata = {{2{head_coc[7]}}, head_coc, head_rgb};

endmodule
