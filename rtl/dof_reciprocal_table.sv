module dof_reciprocal_table (
  input  logic [8:0] divisor,
  output logic [23:0] selects
);

  localparam int ENTRIES = 512;
  localparam int SMALLEST = 64;
  localparam int LARGEST = 448;

  // floor((2^22 - 1) / d) as radix-4 digits, each as one-hot selects of 1, 2 and 3 times the sum
  function automatic logic [ENTRIES-1:0][23:0] table_of();
    logic [ENTRIES-1:0][23:0] entries;
    logic [15:0] quotient;
    logic [1:0] digit;
    for (int d = 0; d < ENTRIES; d++) begin
      entries[d] = 24'd0;
      if (d >= SMALLEST && d <= LARGEST) begin
        quotient = 16'(((1 << 22) - 1) / d);
        for (int k = 0; k < 8; k++) begin
          digit = quotient[2*k +: 2];
          entries[d][3*k +: 3] = {digit == 2'd3, digit == 2'd2, digit == 2'd1};
        end
      end
    end
    return entries;
  endfunction

  localparam logic [ENTRIES-1:0][23:0] TABLE = table_of();

  assign selects = TABLE[divisor];

endmodule
