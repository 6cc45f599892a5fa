// ============================================================================
// bank_reads.sv : bank macro reads traced for the workload rates
// ============================================================================

// Reads of the current clk_core edge, over every bank macro in the design
package bank_read_count;
  int reading = 0;
endpackage

module bank_read_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      bank_read_count::reading++;
    end
  end
endmodule

// One line for each clk_core edge with a bank read: the edge time in ns and
// the number of banks that read at it
module bank_read_trace (
  input logic clk_core
);
  timeunit 1ns;
  timeprecision 1ps;

  int trace_file;

  initial begin
    string name;
    if (!$value$plusargs("bank_trace=%s", name)) begin
      $fatal(1, "no +bank_trace file given");
    end
    trace_file = $fopen(name, "w");
  end

  always @(negedge clk_core) begin
    if (bank_read_count::reading > 0) begin
      $fwrite(trace_file, "%0.3f %0d\n", $realtime, bank_read_count::reading);
    end
    bank_read_count::reading = 0;
  end

  final begin
    $fclose(trace_file);
  end
endmodule

// The bench top comes from BENCH_TOP, defined on the simulator's command line
bind `BENCH_TOP bank_read_trace u_bank_read_trace (
  .clk_core (clk_core)
);

bind fakeram_256x64 bank_read_monitor u_bank_read_monitor (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
