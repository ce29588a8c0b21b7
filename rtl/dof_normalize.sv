module dof_normalize #(
  parameter int SUM_W = 20
) (
  input  logic product_clk,
  input  logic result_clk,
  input  logic bypass,
  input  logic [9:0] bypass_value,
  input  logic [SUM_W-1:0] sum,
  input  logic [15:0] reciprocal,
  output logic [9:0] result
);

  // The sum is S_ch / 4, so the result is (sum * r + 2^21) >> 22. The weighted mean is at most 1023 and
  // Wsum * r < 2^24, so the result never passes 1023. The clamp is therefore left out, and bits above 31 are
  // not formed.
  localparam int WIDTH = 32;
  localparam int ROWS = 17;

  function automatic logic [ROWS*WIDTH-1:0] row_live();
    logic [ROWS*WIDTH-1:0] live;
    live = '0;
    for (int j = 0; j < 16; j++) begin
      live[j*WIDTH +: WIDTH] = WIDTH'({SUM_W{1'b1}}) << j;
    end
    live[16*WIDTH +: WIDTH] = WIDTH'(1) << 21;
    return live;
  endfunction

  // partial products and rounding
  logic [ROWS*WIDTH-1:0] rows;

  for (genvar j = 0; j < 16; j++) begin : g_row
    assign rows[j*WIDTH +: WIDTH] = WIDTH'({SUM_W{reciprocal[j]}} & sum) << j;
  end

  assign rows[16*WIDTH +: WIDTH] = WIDTH'(1) << 21;

  // carry-save product
  logic [2*WIDTH-1:0] product_pair;

  dof_csa_tree #(
    .ROWS       (ROWS),
    .WIDTH      (WIDTH),
    .OUT_ROWS   (2),
    .LIVE       (row_live()),
    .REGISTERED (1'b1)
  ) u_product (
    .clk    (product_clk),
    .rows   (rows),
    .result (product_pair)
  );

  // round and select
  logic [WIDTH-1:0] product;

  assign product = product_pair[WIDTH-1:0] + product_pair[2*WIDTH-1:WIDTH];

  always_ff @(posedge result_clk) begin
    result <= bypass ? bypass_value : product[31:22];
  end

endmodule
