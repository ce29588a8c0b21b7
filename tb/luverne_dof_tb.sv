`timescale 1ns/1ps

module luverne_dof_tb;

  // the default TAPS of luverne_dof, which the vectors repeat in their first word
  localparam int TAPS = 17;
  localparam int RADIUS = (TAPS - 1) / 2;

  localparam int DEPTH = 1 << 16;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_DELAY = 3;
  localparam int STALL_LIMIT = 5000;
  localparam int END_QUIET = 300;
  localparam int MAX_REPORTS = 10;
  localparam int IDLE_CYCLES = 20000;
  localparam int HELD_BEATS = 2;
  localparam int RESET_WIDTH = 256;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_GAP = 4'd1;
  localparam logic [3:0] OP_RESET = 4'd2;
  localparam logic [3:0] OP_QUIET = 4'd3;
  localparam logic [3:0] OP_OUTPUT = 4'd4;
  localparam logic [3:0] OP_TAPS = 4'd5;
  localparam logic [3:0] OP_END = 4'd15;
  localparam logic [47:0] NOT_LOADED = {4'he, 44'h0};

  localparam logic [1:0] PIXEL_ROW = 2'd0;
  localparam logic [1:0] CONFIGURATION = 2'd1;
  localparam logic [1:0] END_OF_FRAME = 2'd2;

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

  // run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 0.0;
  bit random_source = 1'b0;
  bit random_sink = 1'b0;
  bit measure_throughput = 1'b0;
  bit full_rate = 1'b0;
  bit measure_latency = 1'b0;
  bit constant_latency = 1'b0;
  bit idle_window = 1'b0;

  // vectors
  logic [47:0] stim [DEPTH];
  logic [47:0] resp [DEPTH];
  int stim_end = -1;
  int resp_end = -1;
  int stim_resets = 0;
  int resp_resets = 0;
  int idle_index = -1;
  longint cycle_budget = 0;

  // bench state
  longint cycle = 0;
  int errors = 0;
  bit running = 1'b0;
  bit reset_acted = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  int last_low_edges = 0;
  bit source_scheduled = 1'b0;
  bit source_done = 1'b0;
  bit no_gap_next = 1'b0;
  longint last_progress = 0;
  longint last_output = 0;
  real idle_start_ns = 0.0;
  real idle_end_ns = 0.0;
  real first_output_ns = 0.0;
  real last_pixel_ns = 0.0;
  bit output_held = 1'b0;
  logic [42:0] held_beat = '0;

  // source state
  int source_index = 0;
  int source_mode = 0;
  int source_mode_left = 0;

  // input tracking for the first frame
  bit packet_start = 1'b1;
  bit frame_open = 1'b0;
  int frame_count = 0;
  bit in_measured_row = 1'b0;
  int measured_pixels = 0;
  int measured_rows = 0;
  longint first_pixel_cycle = 0;
  longint last_pixel_cycle = 0;
  longint input_cycle [DEPTH];
  longint row_start_cycle [DEPTH];

  // input holds of fills and drains
  int shadow_width = RESET_WIDTH;
  int frame_width = RESET_WIDTH;
  bit in_frame_row = 1'b0;
  int row_beats = 0;
  longint hold_start = 0;
  longint hold_end = 0;
  string hold_cause = "";
  int held_beats = 0;
  int holds = 0;
  int held_most = 0;

  // sink state
  int expect_index = 0;
  int segment = 0;
  int segment_checked = 0;
  bit reset_seen = 1'b0;
  int expect_frame = 0;
  int expect_row = 0;
  int expect_column = 0;
  int output_count = 0;
  longint output_cycle [DEPTH];
  int sink_mode = 0;
  int sink_mode_left = 0;
  int sink_burst_left = 0;
  bit sink_burst_ready = 1'b1;

  function automatic void report_error(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR cycle %0d: further errors are counted, not shown", cycle);
  endfunction

  task automatic stop_failed(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string pixel_text(logic [39:0] data);
    return $sformatf("coc %0d b %0d g %0d r %0d", $signed(data[39:30]), data[29:20], data[19:10], data[9:0]);
  endfunction

  function automatic int expected_left();
    int left;
    left = 0;
    for (int i = expect_index; i < DEPTH && resp[i][47:44] == OP_BEAT; i++)
      left++;
    return left;
  endfunction

  // The processes below drive the ports on the falling edge, and the monitors sample them on the rising
  // edge, where the design samples them too. Driving on the rising edge races the design in Verilator.

  // cycle count
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // reset timing
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
    end else begin
      if (low_edges > 0)
        last_low_edges <= low_edges;
      low_edges <= 0;
      if (high_edges < RESET_CYCLES)
        high_edges <= high_edges + 1;
    end
    if (in_reset())
      reset_acted <= 1'b1;
  end

  // The control logic is reset from the fourth edge with core_rst_n low to the third edge after it rises,
  // and both streams are quiet from the first to the last of these. At a rising edge these functions
  // describe the state that the edge before it left.
  function automatic bit in_reset();
    int low;
    if (low_edges > 0)
      return low_edges > RESET_DELAY;
    low = last_low_edges;
    return low > 0 && high_edges <= RESET_DELAY && low + high_edges > RESET_DELAY;
  endfunction

  function automatic bit just_released();
    return low_edges == 0 && last_low_edges > 0 && high_edges == RESET_DELAY + 1;
  endfunction

  // protocol checks
  always @(posedge core_clk) begin
    if (reset_acted) begin
      controls_known: assert (!$isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast, s_axis_tready}))
        else report_error("control output unknown after reset");
      data_known: assert (!m_axis_tvalid || !$isunknown(m_axis_tdata))
        else report_error("m_axis_tdata unknown with tvalid high");
    end
    if (in_reset()) begin
      quiet_in_reset: assert (!s_axis_tready && !m_axis_tvalid && m_axis_tuser == 2'b00 && !m_axis_tlast)
        else report_error($sformatf("s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b during reset",
                                    s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast));
    end
    if (just_released()) begin
      ready_after_reset: assert (s_axis_tready)
        else report_error($sformatf("s_axis_tready still low %0d edges after reset", RESET_DELAY + 1));
    end
    if (output_held && !in_reset()) begin
      held_while_stalled: assert (m_axis_tvalid && {m_axis_tuser, m_axis_tlast, m_axis_tdata} == held_beat)
        else report_error("m_axis dropped tvalid or changed a beat that was not taken");
    end
    output_held <= running && reset_acted && m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  // watchdog
  always @(posedge core_clk) begin
    if (running) begin
      if (source_scheduled || !core_rst_n || (s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready))
        last_progress <= cycle;
      else if (cycle - last_progress > STALL_LIMIT)
        stop_failed($sformatf("watchdog: no transfer for %0d cycles (stimulus word %0d, %0d beats expected)",
                              STALL_LIMIT, source_index, expected_left()));
      if (cycle > cycle_budget)
        stop_failed($sformatf("watchdog: run exceeded %0d cycles", cycle_budget));
    end
  end

  // input monitor
  // While the decoder makes fill or drain beats it takes no input, so only the input slice's two entries
  // may fill. A fill lasts W - n cycles and a drain at least RADIUS * W, since T >= W and stalls only add,
  // which bounds the hold from below in port cycles whatever the sink does.
  function automatic void start_hold(int cycles, string cause);
    holds++;
    if (cycle + cycles > hold_end) begin
      hold_start = cycle;
      hold_end = cycle + cycles;
      hold_cause = cause;
      held_beats = 0;
    end
  endfunction

  function automatic void check_hold();
    if (cycle >= hold_end)
      return;
    held_beats++;
    if (held_beats > held_most)
      held_most = held_beats;
    if (held_beats > HELD_BEATS)
      report_error({$sformatf("stimulus word %0d taken %0d cycles after the %s at cycle %0d, ", source_index,
                              cycle - hold_start, hold_cause, hold_start),
                    $sformatf("beat %0d taken in a hold of at least %0d cycles, where at most %0d may wait", held_beats,
                              hold_end - hold_start, HELD_BEATS)});
  endfunction

  function automatic void note_input();
    check_hold();
    if (packet_start) begin
      in_measured_row = 1'b0;
      in_frame_row = 1'b0;
      if (s_axis_tuser[2:1] == CONFIGURATION)
        shadow_width = int'(s_axis_tdata[33:26]) + 1;
      if (s_axis_tuser[2:1] == PIXEL_ROW && s_axis_tuser[0]) begin
        if (frame_open)
          start_hold(RADIUS * frame_width, "start of frame in an open frame");
        frame_count++;
        frame_open = 1'b1;
        frame_width = shadow_width;
      end
      if (s_axis_tuser[2:1] == PIXEL_ROW && frame_open) begin
        in_frame_row = 1'b1;
        row_beats = 0;
      end
      if (s_axis_tuser[2:1] == PIXEL_ROW && frame_open && frame_count == 1) begin
        in_measured_row = 1'b1;
        if (measured_rows < DEPTH)
          row_start_cycle[measured_rows] = cycle;
        measured_rows++;
      end
      if (s_axis_tuser[2:1] == END_OF_FRAME && frame_open) begin
        start_hold(RADIUS * frame_width, "end of frame");
        frame_open = 1'b0;
      end
    end
    if (in_frame_row) begin
      row_beats++;
      if (s_axis_tlast && row_beats < frame_width)
        start_hold(frame_width - row_beats, "short row");
      if (row_beats >= frame_width)
        in_frame_row = 1'b0;
    end
    if (in_measured_row) begin
      if (measured_pixels == 0)
        first_pixel_cycle = cycle;
      last_pixel_cycle = cycle;
      last_pixel_ns = $realtime;
      if (measured_pixels < DEPTH)
        input_cycle[measured_pixels] = cycle;
      measured_pixels++;
    end
    packet_start = s_axis_tlast;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_start = 1'b1;
      frame_open = 1'b0;
      in_frame_row = 1'b0;
      shadow_width = RESET_WIDTH;
      hold_end = 0;
    end else if (running && s_axis_tvalid && s_axis_tready) begin
      note_input();
    end
  end

  // output monitor
  function automatic void skip_segment();
    $display("segment %0d: %0d output beats before reset, %0d left unchecked", segment, segment_checked,
             expected_left());
    if (segment_checked == 0)
      report_error($sformatf("segment %0d: reset before any of its output beats left", segment));
    if (expected_left() == 0)
      report_error($sformatf("segment %0d: reset after all of its output beats had left", segment));
    while (expect_index < DEPTH && resp[expect_index][47:44] == OP_BEAT)
      expect_index++;
    if (resp[expect_index][47:44] == OP_RESET) begin
      expect_index++;
      segment++;
      segment_checked = 0;
      expect_frame = 0;
      expect_row = 0;
      expect_column = 0;
    end else begin
      report_error("reset applied where the expected stream has no reset boundary");
    end
  endfunction

  function automatic void check_beat();
    logic [47:0] word;
    logic [42:0] actual;
    word = resp[expect_index];
    actual = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (word[47:44] != OP_BEAT) begin
      report_error($sformatf("unexpected output beat %0d of segment %0d: %s tuser %b tlast %b", segment_checked,
                             segment, pixel_text(m_axis_tdata), m_axis_tuser, m_axis_tlast));
    end else begin
      if (word[41]) begin
        expect_frame++;
        expect_row = 0;
        expect_column = 0;
      end
      if (actual !== word[42:0])
        report_error({$sformatf("output beat %0d of segment %0d (frame %0d row %0d column %0d): ", segment_checked,
                                segment, expect_frame, expect_row, expect_column),
                      $sformatf("expected %s tuser %b tlast %b, got %s tuser %b tlast %b", pixel_text(word[39:0]),
                                word[42:41], word[40], pixel_text(m_axis_tdata), m_axis_tuser, m_axis_tlast)});
      if (word[40]) begin
        expect_row++;
        expect_column = 0;
      end else begin
        expect_column++;
      end
      expect_index++;
    end
    segment_checked++;
    if (output_count == 0)
      first_output_ns = $realtime;
    if (output_count < DEPTH)
      output_cycle[output_count] = cycle;
    output_count++;
  endfunction

  always @(posedge core_clk) begin
    if (running) begin
      if (!core_rst_n && !in_reset())
        reset_seen = 1'b1;
      if (reset_seen && in_reset()) begin
        reset_seen = 1'b0;
        skip_segment();
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        check_beat();
        last_output = cycle;
      end
    end
  end

  // sink
  function automatic bit sink_ready();
    if (!random_sink)
      return 1'b1;
    if (sink_mode_left == 0) begin
      sink_mode = (sink_mode + 1) % 5;
      sink_mode_left = $urandom_range(100, 800);
    end
    sink_mode_left--;
    case (sink_mode)
      0: return 1'b1;
      1: return $urandom_range(0, 99) < 60;
      2: return !m_axis_tready;
      3: begin
        if (sink_burst_left == 0) begin
          sink_burst_ready = !sink_burst_ready;
          sink_burst_left = $urandom_range(1, 40);
        end
        sink_burst_left--;
        return sink_burst_ready;
      end
      default: return $urandom_range(0, 99) < 15;
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (running)
      m_axis_tready <= sink_ready();
  end

  // source
  function automatic int source_gap();
    if (!random_source || no_gap_next)
      return 0;
    if (source_mode_left == 0) begin
      source_mode = (source_mode + 1) % 4;
      source_mode_left = $urandom_range(50, 400);
    end
    source_mode_left--;
    case (source_mode)
      0: return 0;
      1: return ($urandom_range(0, 99) < 30) ? $urandom_range(1, 3) : 0;
      2: return 1;
      default: return ($urandom_range(0, 99) < 4) ? $urandom_range(10, 80) : 0;
    endcase
  endfunction

  task automatic send_beat(logic [47:0] word);
    int gap;
    gap = source_gap();
    no_gap_next = 1'b0;
    repeat (gap) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= 40'({$urandom, $urandom});
      s_axis_tuser <= 3'($urandom);
      s_axis_tlast <= 1'($urandom);
      @(negedge core_clk);
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= word[39:0];
    s_axis_tuser <= word[43:41];
    s_axis_tlast <= word[40];
    while (!s_axis_tready)
      @(negedge core_clk);
    @(negedge core_clk);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic hold_idle(int cycles, bit is_idle_window);
    s_axis_tvalid <= 1'b0;
    source_scheduled = 1'b1;
    if (is_idle_window) begin
      if (expected_left() != 0)
        report_error($sformatf("%0d output beats have not left before the idle time", expected_left()));
      idle_start_ns = $realtime;
    end
    repeat (cycles)
      @(negedge core_clk);
    if (is_idle_window)
      idle_end_ns = $realtime;
    source_scheduled = 1'b0;
  endtask

  task automatic apply_reset(int cycles);
    s_axis_tvalid <= 1'b0;
    core_rst_n <= 1'b0;
    source_scheduled = 1'b1;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n <= 1'b1;

    // After a reset of fewer edges than the reset delay the block may still take beats that it then loses,
    // so the next beat waits until the reset has reached the control logic.
    repeat (RESET_DELAY + 1 - ((cycles < RESET_DELAY + 1) ? cycles : RESET_DELAY + 1))
      @(negedge core_clk);
    no_gap_next = 1'b1;
    source_scheduled = 1'b0;
  endtask

  task automatic wait_quiet(int cycles);
    s_axis_tvalid <= 1'b0;
    source_scheduled = 1'b1;
    @(negedge core_clk);
    while (cycle - last_output < cycles)
      @(negedge core_clk);
    source_scheduled = 1'b0;
  endtask

  task automatic wait_output(int beats);
    s_axis_tvalid <= 1'b0;
    @(negedge core_clk);
    while (segment_checked < beats)
      @(negedge core_clk);
  endtask

  task automatic run_source();
    logic [47:0] word;
    while (!source_done) begin
      word = stim[source_index];
      case (word[47:44])
        OP_BEAT: send_beat(word);
        OP_GAP: hold_idle(int'(word[31:0]), source_index == idle_index);
        OP_RESET: apply_reset(int'(word[31:0]));
        OP_QUIET: wait_quiet(int'(word[31:0]));
        OP_OUTPUT: wait_output(int'(word[31:0]));
        OP_TAPS: ;
        OP_END: source_done = 1'b1;
        default: stop_failed($sformatf("stimulus word %0d has op %0d", source_index, word[47:44]));
      endcase
      if (!source_done)
        source_index++;
    end
  endtask

  // vectors and settings
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name))
      stop_failed("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      stop_failed("no +period_ns given");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": begin
        measure_throughput = 1'b1;
        full_rate = 1'b1;
        measure_latency = 1'b1;
        constant_latency = 1'b1;
      end
      "partial": full_rate = 1'b1;
      "idle": idle_window = 1'b1;
      "gaps": begin
        measure_latency = 1'b1;
        constant_latency = 1'b1;
      end
      "stalls", "gating": begin
        random_source = 1'b1;
        random_sink = 1'b1;
      end
      "reset": random_sink = 1'b1;
      default: ;
    endcase
  endtask

  task automatic load_vectors();
    string base;
    longint scheduled;
    int beats;
    int last_gap;
    for (int i = 0; i < DEPTH; i++) begin
      stim[i] = NOT_LOADED;
      resp[i] = NOT_LOADED;
    end
    base = {"tb/vectors/", test_name};
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".resp"}, resp);

    scheduled = 0;
    beats = 0;
    last_gap = -1;
    for (int i = 0; i < DEPTH && stim_end < 0; i++) begin
      case (stim[i][47:44])
        OP_BEAT: beats++;
        OP_GAP: begin
          scheduled += longint'(stim[i][31:0]);
          last_gap = i;
        end
        OP_RESET: begin
          stim_resets++;
          scheduled += longint'(stim[i][31:0]);
          if (stim[i][31:0] == 0)
            stop_failed($sformatf("stimulus word %0d: reset of no cycle", i));
        end
        OP_QUIET: scheduled += longint'(stim[i][31:0]);
        OP_OUTPUT: ;
        OP_TAPS: begin
          if (i != 0 || stim[i][31:0] != TAPS)
            stop_failed($sformatf("stimulus word %0d: vectors for TAPS %0d, the bench has TAPS %0d", i, stim[i][31:0],
                                  TAPS));
        end
        OP_END: stim_end = i;
        default: stop_failed($sformatf("stimulus word %0d has op %0d", i, stim[i][47:44]));
      endcase
    end
    for (int i = 0; i < DEPTH && resp_end < 0; i++) begin
      case (resp[i][47:44])
        OP_BEAT: beats++;
        OP_RESET: resp_resets++;
        OP_END: resp_end = i;
        default: stop_failed($sformatf("response word %0d has op %0d", i, resp[i][47:44]));
      endcase
    end
    if (stim_end < 1 || resp_end < 1)
      stop_failed($sformatf("%s.stim or %s.resp missing, empty or without an end marker", base, base));
    if (stim[0][47:44] != OP_TAPS)
      stop_failed($sformatf("%s.stim does not begin with its TAPS", base));
    if (stim_resets != resp_resets)
      stop_failed($sformatf("%0d resets in the stimulus, %0d boundaries in the response", stim_resets, resp_resets));
    if (idle_window) begin
      if (last_gap != stim_end - 1 || stim[last_gap][31:0] != IDLE_CYCLES)
        stop_failed($sformatf("the idle run must end with a gap of %0d cycles", IDLE_CYCLES));
      idle_index = last_gap;
    end
    if (measure_latency && stim_resets != 0)
      stop_failed("latency is measured only in runs without reset");
    cycle_budget = scheduled + 16 * longint'(beats) + 50000;
    $display("%s: %0d stimulus words, %0d expected beats, %0d resets", test_name, stim_end, resp_end - resp_resets,
             stim_resets);
  endtask

  // figures
  task automatic report_figures();
    longint period;
    longint extra;
    longint first_extra;
    longint largest;
    longint smallest;
    longint span;
    int width;
    int spread;
    span = last_pixel_cycle - first_pixel_cycle + 1;
    if ((measure_throughput || full_rate) && measured_pixels == 0)
      report_error("no pixel beat taken in the first frame");
    if (full_rate && measured_pixels != span)
      report_error($sformatf("%0d pixel beats offered back to back took %0d cycles", measured_pixels, span));
    if (measure_throughput && measured_pixels != 0)
      $display("FIGURE pixels_per_kcycle %0d", (1000 * longint'(measured_pixels) + span / 2) / span);
    if (measure_latency) begin
      if (measured_rows < 2) begin
        report_error("latency needs a first frame of two rows or more");
        return;
      end
      period = row_start_cycle[1] - row_start_cycle[0];
      width = measured_pixels / measured_rows;
      for (int row = 2; row < measured_rows; row++) begin
        if (row_start_cycle[row] - row_start_cycle[row - 1] != period)
          report_error($sformatf("row %0d of the first frame started %0d cycles after the row before, not %0d",
                                 row, row_start_cycle[row] - row_start_cycle[row - 1], period));
      end
      if (output_count < measured_pixels) begin
        report_error($sformatf("%0d of %0d pixels of the first frame left", output_count, measured_pixels));
        return;
      end
      largest = 0;
      smallest = 0;
      first_extra = 0;
      spread = 0;
      for (int k = 0; k < measured_pixels; k++) begin
        extra = output_cycle[k] - input_cycle[k] - RADIUS * period;
        if (k == 0) begin
          first_extra = extra;
          largest = extra;
          smallest = extra;
        end
        if (extra > largest)
          largest = extra;
        if (extra < smallest)
          smallest = extra;
        if (constant_latency && extra != first_extra) begin
          spread++;
          if (spread <= 4)
            report_error($sformatf("pixel at row %0d column %0d left %0d cycles after %0d row periods, pixel 0 after %0d",
                                   k / width, k % width, extra, RADIUS, first_extra));
        end
      end
      if (spread != 0)
        report_error($sformatf("latency differs from pixel 0 for %0d pixels", spread));
      $display("first frame: width %0d, %0d rows, row period %0d, %0d to %0d cycles beyond %0d row periods",
               width, measured_rows, period, smallest, largest, RADIUS);
      $display("FIGURE latency_extra_cycles %0d", largest);
    end
    if (full_rate) begin
      $display("FIGURE steady_start_ns %0d", longint'($ceil(first_output_ns)));
      $display("FIGURE steady_end_ns %0d", longint'($floor(last_pixel_ns)));
    end
    if (idle_window) begin
      $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start_ns)));
      $display("FIGURE idle_end_ns %0d", longint'($floor(idle_end_ns)));
    end
    $display("input holds: %0d fills and drains, at most %0d beats taken during one", holds, held_most);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // main sequence
  initial begin
    read_settings();
    load_vectors();
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
    join_none

    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n <= 1'b1;
    running <= 1'b1;
    no_gap_next = 1'b1;

    run_source();

    s_axis_tvalid <= 1'b0;
    while (resp[expect_index][47:44] == OP_BEAT)
      @(negedge core_clk);
    if (resp[expect_index][47:44] != OP_END)
      report_error("the stimulus ended before a reset boundary of the response");
    repeat (END_QUIET)
      @(negedge core_clk);

    if (segment != resp_resets)
      report_error($sformatf("%0d of %0d reset boundaries passed", segment, resp_resets));
    report_figures();
    $display("%s: %0d output beats, %0d errors", test_name, output_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
