module dof_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2,
  parameter logic [ROWS*WIDTH-1:0] LIVE = '1,
  parameter bit REGISTERED = 1'b0
) (
  input  logic clk,
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [OUT_ROWS*WIDTH-1:0] result
);

  // rows left after some levels of 3:2 compressors
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Bits that can be nonzero at the output, found by running the tree on the live masks of the inputs. Only
  // these bits get registers, so that no flop holds a constant zero.
  function automatic logic [OUT_ROWS*WIDTH-1:0] output_live();
    logic [WIDTH-1:0] live [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    logic [WIDTH-1:0] both;
    logic [OUT_ROWS*WIDTH-1:0] out;
    int count;
    int groups;
    for (int row = 0; row < ROWS; row++) begin
      live[row] = LIVE[row*WIDTH +: WIDTH];
      next[row] = '0;
    end
    count = ROWS;
    while (count > OUT_ROWS) begin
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

  localparam int LEVELS = level_count();
  localparam int LAST = rows_after(LEVELS);
  localparam logic [OUT_ROWS*WIDTH-1:0] OUT_LIVE = output_live();

  // compressor levels
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    logic [COUNT*WIDTH-1:0] row;

    if (l == 0) begin : g_inputs
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;
      localparam int REST = PREVIOUS % 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        dof_compressor #(
          .WIDTH (WIDTH)
        ) u_compressor (
          .a     (g_level[l-1].row[(3*g)*WIDTH +: WIDTH]),
          .b     (g_level[l-1].row[(3*g+1)*WIDTH +: WIDTH]),
          .c     (g_level[l-1].row[(3*g+2)*WIDTH +: WIDTH]),
          .sum   (row[(2*g)*WIDTH +: WIDTH]),
          .carry (row[(2*g+1)*WIDTH +: WIDTH])
        );
      end

      if (REST > 0) begin : g_rest
        assign row[2*GROUPS*WIDTH +: REST*WIDTH] = g_level[l-1].row[3*GROUPS*WIDTH +: REST*WIDTH];
      end
    end
  end

  // result rows, padded with zero rows
  logic [OUT_ROWS*WIDTH-1:0] tree_rows;

  if (LAST < OUT_ROWS) begin : g_pad
    assign tree_rows = {{(OUT_ROWS-LAST)*WIDTH{1'b0}}, g_level[LEVELS].row};
  end else begin : g_full
    assign tree_rows = g_level[LEVELS].row;
  end

  // optional carry-save register
  for (genvar k = 0; k < OUT_ROWS*WIDTH; k++) begin : g_bit
    if (!REGISTERED) begin : g_wire
      assign result[k] = tree_rows[k];
    end else if (OUT_LIVE[k]) begin : g_held
      always_ff @(posedge clk) begin
        result[k] <= tree_rows[k];
      end
    end else begin : g_zero
      assign result[k] = 1'b0;
    end
  end

endmodule
