module dof_channel_sum #(
  parameter int TAPS = 15,
  parameter logic [TAPS-1:0] GROUP_B = '0,
  parameter int WIDTH = 20
) (
  input  logic tree_a_clk,
  input  logic tree_b_clk,
  input  logic merge_clk,
  input  logic skip_b,
  input  logic [5*TAPS-1:0] occlusion,
  input  logic [12*TAPS-1:0] value,
  output logic [WIDTH-1:0] sum
);

  // Each tap adds occlusion * value, where the value already holds RGB * coverage. An occlusion of 16 has
  // bits 3 to 0 clear, so the rows of bits 3 and 4 never overlap and are ORed into one row.
  localparam int ROWS_PER_TAP = 4;
  localparam int TREE_LEVELS = 5;

  function automatic int member_count(input logic in_group);
    int count;
    count = 0;
    for (int i = 0; i < TAPS; i++) begin
      if (GROUP_B[i] == in_group) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int member_index(input logic in_group, input int position);
    int found;
    int index;
    found = 0;
    index = 0;
    for (int i = 0; i < TAPS; i++) begin
      if (GROUP_B[i] == in_group) begin
        if (found == position) begin
          index = i;
        end
        found++;
      end
    end
    return index;
  endfunction

  // rows left after the levels of 3:2 compressors that fit in a stage
  function automatic int rows_left(input int count);
    int rows;
    rows = count;
    for (int level = 0; level < TREE_LEVELS; level++) begin
      if (rows > 2) begin
        rows = (rows / 3) * 2 + rows % 3;
      end
    end
    return rows;
  endfunction

  function automatic logic [ROWS_PER_TAP*WIDTH-1:0] tap_live();
    logic [ROWS_PER_TAP*WIDTH-1:0] live;
    live = '0;
    for (int j = 0; j < ROWS_PER_TAP - 1; j++) begin
      live[j*WIDTH +: WIDTH] = WIDTH'(12'hfff) << j;
    end
    live[(ROWS_PER_TAP-1)*WIDTH +: WIDTH] = WIDTH'(13'h1fff) << (ROWS_PER_TAP - 1);
    return live;
  endfunction

  localparam logic [ROWS_PER_TAP*WIDTH-1:0] TAP_LIVE = tap_live();

  // Live bits of a group tree's registered rows, from the same reduction as in the tree. The merge takes them
  // as its own live mask, so that it gets no register for a bit that only dead inputs feed.
  function automatic logic [4*TAPS*WIDTH-1:0] group_live(input int taps, input int out_rows);
    logic [WIDTH-1:0] live [4*TAPS];
    logic [WIDTH-1:0] next [4*TAPS];
    logic [WIDTH-1:0] both;
    logic [4*TAPS*WIDTH-1:0] out;
    int count;
    int groups;
    for (int row = 0; row < 4 * TAPS; row++) begin
      live[row] = row < ROWS_PER_TAP * taps ? TAP_LIVE[(row%ROWS_PER_TAP)*WIDTH +: WIDTH] : '0;
      next[row] = '0;
    end
    count = ROWS_PER_TAP * taps;
    while (count > out_rows) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        both = (live[3*group] & live[3*group+1]) | (live[3*group] & live[3*group+2]) | (live[3*group+1] & live[3*group+2]);
        next[2*group] = live[3*group] | live[3*group+1] | live[3*group+2];
        next[2*group+1] = both << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next[2*groups+rest] = live[3*groups+rest];
      end
      count = 2 * groups + count % 3;
      for (int row = 0; row < count; row++) begin
        live[row] = next[row];
      end
    end
    out = '0;
    for (int row = 0; row < count; row++) begin
      out[row*WIDTH +: WIDTH] = live[row];
    end
    return out;
  endfunction

  localparam int COUNT_A = member_count(1'b0);
  localparam int COUNT_B = member_count(1'b1);
  localparam int ROWS_A = COUNT_A > 0 ? rows_left(COUNT_A * ROWS_PER_TAP) : 0;
  localparam int ROWS_B = COUNT_B > 0 ? rows_left(COUNT_B * ROWS_PER_TAP) : 0;

  function automatic logic [(ROWS_A+ROWS_B)*WIDTH-1:0] merge_live();
    logic [4*TAPS*WIDTH-1:0] live_a;
    logic [4*TAPS*WIDTH-1:0] live_b;
    logic [(ROWS_A+ROWS_B)*WIDTH-1:0] live;
    live_a = group_live(COUNT_A, ROWS_A);
    live_b = group_live(COUNT_B, ROWS_B);
    for (int k = 0; k < (ROWS_A + ROWS_B) * WIDTH; k++) begin
      live[k] = k < ROWS_A * WIDTH ? live_a[k] : live_b[k-ROWS_A*WIDTH];
    end
    return live;
  endfunction

  localparam logic [(ROWS_A+ROWS_B)*WIDTH-1:0] MERGE_LIVE = merge_live();

  // partial products
  logic [TAPS-1:0][ROWS_PER_TAP*WIDTH-1:0] tap_rows;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic [4:0] tap_occlusion;
    logic [11:0] tap_value;

    assign tap_occlusion = occlusion[5*i +: 5];
    assign tap_value = value[12*i +: 12];

    for (genvar j = 0; j < ROWS_PER_TAP - 1; j++) begin : g_row
      assign tap_rows[i][j*WIDTH +: WIDTH] = WIDTH'({12{tap_occlusion[j]}} & tap_value) << j;
    end

    assign tap_rows[i][(ROWS_PER_TAP-1)*WIDTH +: WIDTH] = (WIDTH'({12{tap_occlusion[3]}} & tap_value) << 3) | (WIDTH'({12{tap_occlusion[4]}} & tap_value) << 4);
  end

  // near group, partly reduced and registered
  logic [(ROWS_A+ROWS_B)*WIDTH-1:0] merge_rows;

  if (COUNT_A > 0) begin : g_tree_a
    logic [COUNT_A*ROWS_PER_TAP*WIDTH-1:0] rows;

    for (genvar n = 0; n < COUNT_A; n++) begin : g_member
      assign rows[n*ROWS_PER_TAP*WIDTH +: ROWS_PER_TAP*WIDTH] = tap_rows[member_index(1'b0, n)];
    end

    dof_csa_tree #(
      .ROWS       (COUNT_A * ROWS_PER_TAP),
      .WIDTH      (WIDTH),
      .OUT_ROWS   (ROWS_A),
      .LIVE       ({COUNT_A{TAP_LIVE}}),
      .REGISTERED (1'b1)
    ) u_tree (
      .clk    (tree_a_clk),
      .rows   (rows),
      .result (merge_rows[0 +: ROWS_A*WIDTH])
    );
  end

  // gated group
  if (COUNT_B > 0) begin : g_tree_b
    logic [COUNT_B*ROWS_PER_TAP*WIDTH-1:0] rows;
    logic [ROWS_B*WIDTH-1:0] held;

    for (genvar n = 0; n < COUNT_B; n++) begin : g_member
      assign rows[n*ROWS_PER_TAP*WIDTH +: ROWS_PER_TAP*WIDTH] = tap_rows[member_index(1'b1, n)];
    end

    dof_csa_tree #(
      .ROWS       (COUNT_B * ROWS_PER_TAP),
      .WIDTH      (WIDTH),
      .OUT_ROWS   (ROWS_B),
      .LIVE       ({COUNT_B{TAP_LIVE}}),
      .REGISTERED (1'b1)
    ) u_tree (
      .clk    (tree_b_clk),
      .rows   (rows),
      .result (held)
    );

    // the group's registers are not clocked for a skipped pixel and hold an older pixel's sums
    assign merge_rows[ROWS_A*WIDTH +: ROWS_B*WIDTH] = held & {ROWS_B*WIDTH{~skip_b}};
  end

  // merge to a carry-save pair
  logic [2*WIDTH-1:0] pair;

  dof_csa_tree #(
    .ROWS       (ROWS_A + ROWS_B),
    .WIDTH      (WIDTH),
    .OUT_ROWS   (2),
    .LIVE       (MERGE_LIVE),
    .REGISTERED (1'b1)
  ) u_merge (
    .clk    (merge_clk),
    .rows   (merge_rows),
    .result (pair)
  );

  // carry-propagate add
  assign sum = pair[WIDTH-1:0] + pair[2*WIDTH-1:WIDTH];

endmodule
