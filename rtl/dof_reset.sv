module dof_reset #(
  parameter int LEAVES = 4
) (
  input  logic              clk,
  input  logic              core_rst_n,
  output logic [LEAVES-1:0] rst_n,
  output logic              early_rst_n
);

  localparam int BRANCHES = (LEAVES + 1) / 2;

  logic                port_rst_n;
  logic [BRANCHES-1:0] branch_rst_n;

  // port register
  always_ff @(posedge clk) begin
    port_rst_n <= core_rst_n;
  end

  // branches
  always_ff @(posedge clk) begin
    branch_rst_n <= {BRANCHES{port_rst_n}};
  end

  // The input slice's ready register takes the branch of leaf 0 as well, one edge ahead of the leaf, so the
  // port takes no beat on the edge that resets the slice.
  assign early_rst_n = branch_rst_n[0];

  // leaves, two per branch
  always_ff @(posedge clk) begin
    for (int i = 0; i < LEAVES; i++) begin
      rst_n[i] <= branch_rst_n[i / 2];
    end
  end

endmodule
