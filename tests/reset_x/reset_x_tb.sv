`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.7407;
  localparam int WIDTH = 16;
  localparam int ROWS = 4;
  localparam int RESET_EDGES = 5;
  localparam int WAIT_LIMIT = 5000;
  localparam int QUIET_CYCLES = 200;

  // inputs are known from time 0, the design is not
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [39:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [39:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  luverne_dof dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  longint cycle = 0;
  bit released = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int unknown_data_beats = 0;
  int output_beats = 0;
  string first_unknown = "";

  // control outputs from the first edge with the reset released
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n)
      released = 1'b1;
    if (released) begin
      checked_cycles++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        unknown_cycles++;
        if (first_unknown == "")
          first_unknown = $sformatf("cycle %0d: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                                    cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        output_beats++;
        if ($isunknown(m_axis_tdata))
          unknown_data_beats++;
      end
    end
  end

  // sink stalls three cycles in every eleven
  always @(negedge core_clk)
    m_axis_tready <= (cycle % 11) < 8;

  // s_axis_tready is a register, so its value at a falling edge holds through the next rising edge
  task automatic send(logic [2:0] user, logic last, logic [39:0] data);
    int waited;
    s_axis_tvalid <= 1'b1;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tdata <= data;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    s_axis_tvalid <= 1'b0;
  endtask

  function automatic logic [39:0] pixel(int row, int column);
    logic [9:0] value;
    value = 10'((row * 97 + column * 31) % 1024);
    return {10'(500 + 8 * (column % 7) - 24), value, ~value, value ^ 10'h155};
  endfunction

  initial begin
    int waited;

    // reset
    repeat (RESET_EDGES)
      @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (8)
      @(negedge core_clk);

    // configuration: focus 500, gain 64, radius 7, ramp 4, W 16
    send(3'b010, 1'b1, {6'd0, 8'(WIDTH - 1), 4'd4, 4'd7, 8'd64, 10'd500});

    // one frame, then its end
    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < WIDTH; column++)
        send({2'b00, row == 0 && column == 0}, column == WIDTH - 1, pixel(row, column));
    send(3'b100, 1'b1, '0);

    waited = 0;
    while (output_beats < ROWS * WIDTH && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    repeat (QUIET_CYCLES)
      @(negedge core_clk);

    $display("first unknown control output: %s", first_unknown == "" ? "none" : first_unknown);
    $display("CHECK FIGURE %0d cycles after reset with an unknown control output, of %0d checked", unknown_cycles,
             checked_cycles);
    $display("CHECK FIGURE %0d of %0d output beats, %0d with unknown data", output_beats, ROWS * WIDTH,
             unknown_data_beats);
    if (unknown_cycles != 0)
      $display("CHECK FAIL control output unknown after reset, first at %s", first_unknown);
    else if (output_beats != ROWS * WIDTH)
      $display("CHECK FAIL the frame gave %0d output beats, not %0d", output_beats, ROWS * WIDTH);
    else
      $display("CHECK PASS");
    $finish;
  end

endmodule
