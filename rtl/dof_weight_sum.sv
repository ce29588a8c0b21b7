module dof_weight_sum #(
  parameter int TAPS = 15,
  parameter int WIDTH = 10
) (
  input  logic tree_clk,
  input  logic sum_clk,
  input  logic [3*TAPS-1:0] coverage,
  input  logic [5*TAPS-1:0] occlusion,
  output logic [WIDTH-1:0] sum
);

  // Coverage is at most 4, so bit 2 is set only when bits 1 and 0 are clear, and the rows of bits 0 and 2 are
  // ORed into one.
  localparam int TREE_LEVELS = 5;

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

  localparam int ROWS = 2 * TAPS;
  localparam int OUT_ROWS = rows_left(ROWS);

  function automatic logic [ROWS*WIDTH-1:0] row_live();
    logic [ROWS*WIDTH-1:0] live;
    live = '0;
    for (int i = 0; i < TAPS; i++) begin
      live[2*i*WIDTH +: WIDTH] = WIDTH'(7'h7f);
      live[(2*i+1)*WIDTH +: WIDTH] = WIDTH'(6'h3e);
    end
    return live;
  endfunction

  // one row pair per tap: coverage * occlusion
  logic [ROWS*WIDTH-1:0] rows;

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic [2:0] tap_coverage;
    logic [4:0] tap_occlusion;

    assign tap_coverage = coverage[3*i +: 3];
    assign tap_occlusion = occlusion[5*i +: 5];
    assign rows[2*i*WIDTH +: WIDTH] = WIDTH'({5{tap_coverage[0]}} & tap_occlusion) | (WIDTH'({5{tap_coverage[2]}} & tap_occlusion) << 2);
    assign rows[(2*i+1)*WIDTH +: WIDTH] = WIDTH'({5{tap_coverage[1]}} & tap_occlusion) << 1;
  end

  // partly reduced and registered
  logic [OUT_ROWS*WIDTH-1:0] held;

  dof_csa_tree #(
    .ROWS       (ROWS),
    .WIDTH      (WIDTH),
    .OUT_ROWS   (OUT_ROWS),
    .LIVE       (row_live()),
    .REGISTERED (1'b1)
  ) u_tree (
    .clk    (tree_clk),
    .rows   (rows),
    .result (held)
  );

  // merge and carry-propagate add
  logic [2*WIDTH-1:0] pair;

  dof_csa_tree #(
    .ROWS     (OUT_ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_merge (
    .clk    (1'b0),
    .rows   (held),
    .result (pair)
  );

  always_ff @(posedge sum_clk) begin
    sum <= pair[WIDTH-1:0] + pair[2*WIDTH-1:WIDTH];
  end

endmodule
