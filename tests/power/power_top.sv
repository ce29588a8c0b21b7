`timescale 1ns/1ps

module power_top;

  luverne_dof_tb tb ();

  // The simulator records activity from the window's start, so the run stops at the window's end.
  real end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $display("CHECK FIGURE window ends at %0.1f ns with %0d output beats and %0d bench errors", $realtime,
               tb.output_count, tb.errors);
      if (tb.errors == 0)
        $display("CHECK PASS");
      else
        $display("CHECK FAIL the bench found errors before the end of the window");
      $finish;
    end
  end

endmodule
