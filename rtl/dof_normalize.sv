module dof_normalize #(
  parameter int SUM_W = 20
) (
  input  logic operand_clk,
  input  logic product_clk,
  input  logic result_clk,
  input  logic bypass,
  input  logic [9:0] bypass_value,
  input  logic [SUM_W-1:0] sum,
  input  logic [23:0] reciprocal,
  output logic [9:0] result
);

  // The sum is S_ch / 4, so the result is (sum * r + 2^21) >> 22. The weighted mean is at most 1023 and
  // Wsum * r < 2^24, so the result never passes 1023. The clamp is therefore left out, and bits above 31 are
  // not formed.
  localparam int WIDTH = 32;
  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;
  localparam int TRIPLE_W = SUM_W + 2;

  function automatic logic [ROWS*WIDTH-1:0] row_live();
    logic [ROWS*WIDTH-1:0] live;
    live = '0;
    for (int k = 0; k < DIGITS; k++) begin
      live[k*WIDTH +: WIDTH] = WIDTH'({TRIPLE_W{1'b1}}) << (2 * k);
    end
    live[DIGITS*WIDTH +: WIDTH] = WIDTH'(1) << 21;
    return live;
  endfunction

  // one and three times the sum, for radix-4 digits of the reciprocal
  logic [SUM_W-1:0] single;
  logic [TRIPLE_W-1:0] triple;

  always_ff @(posedge operand_clk) begin
    single <= sum;
    triple <= TRIPLE_W'(sum) + TRIPLE_W'({sum, 1'b0});
  end

  // partial products and rounding
  logic [ROWS*WIDTH-1:0] rows;

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0] select;
    logic [TRIPLE_W-1:0] multiple;

    assign select = reciprocal[3*k +: 3];
    assign multiple = ({TRIPLE_W{select[0]}} & TRIPLE_W'(single)) | ({TRIPLE_W{select[1]}} & TRIPLE_W'({single, 1'b0})) | ({TRIPLE_W{select[2]}} & triple);
    assign rows[k*WIDTH +: WIDTH] = WIDTH'(multiple) << (2 * k);
  end

  assign rows[DIGITS*WIDTH +: WIDTH] = WIDTH'(1) << 21;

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
