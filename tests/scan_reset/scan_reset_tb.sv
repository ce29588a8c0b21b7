`timescale 1ns/1ps

module scan_reset_tb;

  localparam real PERIOD_NS = 0.7407;
  localparam int DEPTH = 1 << 16;
  localparam int FRAMES = 64;
  localparam int RESET_EDGES = 5;
  localparam int RESET_DELAY = 3;
  localparam int WAIT_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 1000000;
  localparam int MAX_REPORTS = 10;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_OUTPUT = 4'd1;
  localparam logic [3:0] OP_QUIET = 4'd2;
  localparam logic [3:0] OP_SHIFT = 4'd3;
  localparam logic [3:0] OP_SCAN = 4'd4;
  localparam logic [3:0] OP_RESET = 4'd5;
  localparam logic [3:0] OP_FRAME = 4'd6;
  localparam logic [3:0] OP_END = 4'd15;
  localparam logic [3:0] OP_SEGMENT = 4'd1;
  localparam logic [63:0] NOT_LOADED = {4'he, 60'd0};

  // ports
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

  logic [63:0] stim [DEPTH];
  logic [63:0] resp [DEPTH];

  longint cycle = 0;
  int errors = 0;

  // frames planned by the source, for the framing check
  int plan_width [FRAMES];
  int plan_rows [FRAMES];
  int plan_head = 0;
  int plan_tail = 0;
  int frame_row = 0;
  int frame_column = 0;

  // output segment, one from each reset to the next shift
  bit checking = 1'b0;
  int resume_in = 0;
  int resp_index = 0;
  int segment = -1;
  int segment_beats = 0;
  int segment_frames = 0;
  int segment_planned = 0;
  int segment_taken = 0;

  // totals
  int compared = 0;
  int dropped = 0;
  int frames_checked = 0;
  int segments_whole = 0;
  int shifts = 0;
  longint shift_cycles = 0;
  int input_beats = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR cycle %0d: further errors are counted, not shown", cycle);
  endfunction

  task automatic stop_failed(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("CHECK FAIL %s", message);
    $finish;
  endtask

  function automatic string beat_text(logic [39:0] data, logic [1:0] user, logic last);
    return $sformatf("coc %0d b %0d g %0d r %0d tuser %b tlast %b", $signed(data[39:30]), data[29:20], data[19:10],
                     data[9:0], user, last);
  endfunction

  // output monitor
  function automatic void start_segment();
    segment++;
    checking = 1'b1;
    segment_taken = 0;
    segment_planned = 0;
    segment_frames = 0;
    plan_head = plan_tail;
    frame_row = 0;
    frame_column = 0;
    if (resp[resp_index][63:60] != OP_SEGMENT) begin
      report_error($sformatf("response word %0d does not start segment %0d", resp_index, segment));
      segment_beats = 0;
    end else begin
      segment_beats = int'(resp[resp_index][31:0]);
      resp_index++;
    end
  endfunction

  function automatic void check_framing();
    int width;
    if (plan_head == plan_tail) begin
      report_error($sformatf("segment %0d: output beat %0d outside every planned frame", segment, segment_taken));
      return;
    end
    width = plan_width[plan_head % FRAMES];
    if (m_axis_tlast !== (frame_column == width - 1) || m_axis_tuser !== {1'b0, frame_row == 0 && frame_column == 0})
      report_error($sformatf("segment %0d frame of W %0d, row %0d column %0d: tuser %b tlast %b", segment, width,
                             frame_row, frame_column, m_axis_tuser, m_axis_tlast));
    frame_column++;
    if (frame_column == width) begin
      frame_column = 0;
      frame_row++;
      if (frame_row == plan_rows[plan_head % FRAMES]) begin
        frame_row = 0;
        plan_head++;
        frames_checked++;
      end
    end
  endfunction

  function automatic void check_beat();
    logic [63:0] word;
    if (segment_taken >= segment_beats) begin
      report_error($sformatf("segment %0d: output beat %0d beyond the %0d expected: %s", segment, segment_taken,
                             segment_beats, beat_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
    end else begin
      word = resp[resp_index];
      if (word[63:60] != OP_BEAT || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== word[42:0])
        report_error($sformatf("segment %0d output beat %0d: expected %s, got %s", segment, segment_taken,
                               beat_text(word[39:0], word[42:41], word[40]),
                               beat_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
      resp_index++;
      compared++;
    end
    check_framing();
    segment_taken++;
  endfunction

  // A segment ends at a shift or at the end of the run. A shift may cut it only where the stimulus allows.
  function automatic void finish_segment(bit whole);
    $display("cycle %0d, segment %0d: %0d of %0d output beats checked, %0d frames of %0d beats in all planned", cycle,
             segment, segment_taken, segment_beats, segment_frames, segment_planned);
    if (whole) begin
      if (segment_taken != segment_beats || segment_beats != segment_planned)
        report_error($sformatf("segment %0d: %0d output beats, the model expects %0d and the frames hold %0d",
                               segment, segment_taken, segment_beats, segment_planned));
      if (plan_head != plan_tail || frame_row != 0 || frame_column != 0)
        report_error($sformatf("segment %0d ends inside a frame, row %0d column %0d", segment, frame_row,
                               frame_column));
      segments_whole++;
    end
    while (resp[resp_index][63:60] == OP_BEAT)
      resp_index++;
    checking = 1'b0;
  endfunction

  // Checking stops at a shift. A beat that transfers up to the third edge after the edge with core_rst_n low
  // may still be one from before the reset, so checking resumes on the edge after that.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (checking)
        check_beat();
      else
        dropped++;
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && !scan_en)
      input_beats++;
    if (!core_rst_n) begin
      checking = 1'b0;
      resume_in = RESET_DELAY;
    end else if (resume_in > 0) begin
      resume_in--;
      if (resume_in == 0)
        start_segment();
    end
    if (cycle > CYCLE_LIMIT)
      stop_failed($sformatf("watchdog: the run exceeded %0d cycles", CYCLE_LIMIT));
  end

  // source
  // s_axis_tready is a register, so its value at a falling edge holds through the next rising edge
  task automatic send(logic [63:0] word);
    int waited;
    s_axis_tvalid <= 1'b1;
    s_axis_tuser <= word[43:41];
    s_axis_tlast <= word[40];
    s_axis_tdata <= word[39:0];
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT)
        stop_failed($sformatf("watchdog: an input beat waited %0d cycles for s_axis_tready", WAIT_LIMIT));
    end
    @(negedge core_clk);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic wait_output(int beats);
    int waited;
    int last_taken;
    s_axis_tvalid <= 1'b0;
    waited = 0;
    last_taken = segment_taken;
    while (!checking || segment_taken < beats) begin
      @(negedge core_clk);
      waited = segment_taken == last_taken ? waited + 1 : 0;
      last_taken = segment_taken;
      if (waited > WAIT_LIMIT)
        stop_failed($sformatf("watchdog: segment %0d stopped at %0d of %0d output beats", segment, segment_taken,
                              beats));
    end
  endtask

  task automatic shift_cycle(logic [63:0] word);
    scan_en <= 1'b1;
    s_axis_tvalid <= word[56];
    s_axis_tuser <= word[43:41];
    s_axis_tlast <= word[40];
    s_axis_tdata <= word[39:0];
    m_axis_tready <= word[57];
    @(negedge core_clk);
  endtask

  // A beat that transfers up to the second edge after the edge with core_rst_n low is lost, so the source
  // offers none before the reset has acted.
  task automatic release_reset();
    core_rst_n <= 1'b1;
    repeat (RESET_DELAY)
      @(negedge core_clk);
  endtask

  // one capture edge with scan_en low, then core_rst_n low for one edge
  task automatic capture_and_reset();
    scan_en <= 1'b0;
    s_axis_tvalid <= 1'b0;
    m_axis_tready <= 1'b1;
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    @(negedge core_clk);
    release_reset();
  endtask

  initial begin
    string base;
    logic [63:0] word;
    int index;
    bit done;

    for (int i = 0; i < DEPTH; i++) begin
      stim[i] = NOT_LOADED;
      resp[i] = NOT_LOADED;
    end
    if (!$value$plusargs("vectors=%s", base))
      stop_failed("no +vectors=PATH given");
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".resp"}, resp);

    repeat (RESET_EDGES)
      @(negedge core_clk);
    release_reset();

    index = 0;
    done = 1'b0;
    while (!done) begin
      if (index >= DEPTH)
        stop_failed("the stimulus has no end word");
      word = stim[index];
      index++;
      case (word[63:60])
        OP_BEAT: send(word);
        OP_FRAME: begin
          plan_width[plan_tail % FRAMES] = int'(word[15:0]);
          plan_rows[plan_tail % FRAMES] = int'(word[31:16]);
          plan_tail++;
          segment_frames++;
          segment_planned += int'(word[15:0]) * int'(word[31:16]);
        end
        OP_OUTPUT: wait_output(int'(word[31:0]));
        OP_QUIET: begin
          s_axis_tvalid <= 1'b0;
          repeat (int'(word[31:0]))
            @(negedge core_clk);
        end
        OP_SHIFT: begin
          finish_segment(word[32]);
          shifts++;
          shift_cycles += longint'(word[31:0]);
          $display("cycle %0d, shift %0d: %0d cycles", cycle, shifts, word[31:0]);
        end
        OP_SCAN: shift_cycle(word);
        OP_RESET: capture_and_reset();
        OP_END: done = 1'b1;
        default: stop_failed($sformatf("stimulus word %0d has op %0d", index - 1, word[63:60]));
      endcase
    end
    finish_segment(1'b1);
    if (resp[resp_index][63:60] != OP_END)
      report_error($sformatf("response word %0d is not the end, segments are missing", resp_index));

    $display("CHECK FIGURE %0d shifts of %0d cycles in all, each followed by one capture edge and a reset of one edge",
             shifts, shift_cycles);
    $display("CHECK FIGURE %0d output beats in %0d frames and %0d segments (%0d whole) compared with the model",
             compared, frames_checked, segment + 1, segments_whole);
    $display("CHECK FIGURE %0d output beats dropped between a shift and the end of its reset", dropped);
    $display("CHECK FIGURE %0d input beats taken in function", input_beats);
    if (errors != 0)
      $display("CHECK FAIL %0d errors in the output stream", errors);
    else if (segment != shifts || compared == 0)
      $display("CHECK FAIL %0d segments started after %0d shifts, %0d output beats compared", segment + 1, shifts,
               compared);
    else
      $display("CHECK PASS");
    $finish;
  end

endmodule
