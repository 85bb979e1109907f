`timescale 1ns/1ps

// Activity at the block's cell pins over one window of a testbench run
module asrc_power_window;

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns) ||
        !$value$plusargs("power_vcd=%s", file)) begin
      $display("POWER FAIL: no window given");
      $finish;
    end
    #(from_ns);

    // The power tool matches cell pins, not the nets of a flat netlist, so
    // the dump goes one level into the cells.
    $dumpfile(file);
    $dumpvars(2, asrc_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER window %0.1f to %0.1f ns written", from_ns, to_ns);
    $finish;
  end

endmodule
