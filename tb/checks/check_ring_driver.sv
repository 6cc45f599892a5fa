// ============================================================================
// check_ring_driver.sv : register ring access for the own checks
// ============================================================================
module check_ring_driver #(
  parameter int LONGEST = 437
) (
  input  logic clk_ring,
  input  logic ring_out,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_capture,
  output logic ring_update
);

  initial begin
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
  end

  // One ring command, held over one rising clk_ring edge
  task automatic pulse(logic shift, logic capture, logic update, logic data);
    @(negedge clk_ring);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_in = data;
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic capture();
    pulse(1'b0, 1'b1, 1'b0, 1'b0);
  endtask

  task automatic update();
    pulse(1'b0, 1'b0, 1'b1, 1'b0);
  endtask

  // Shift a whole ring of the given length: position p ends up holding
  // write_value[p], and read_value[p] is the value that position held, read
  // at ring_out before each shift edge, last position first
  task automatic shift(input int length, input logic [LONGEST-1:0] write_value,
                       output logic [LONGEST-1:0] read_value);
    read_value = '0;
    for (int count = 0; count < length; count++) begin
      @(negedge clk_ring);
      read_value[length - 1 - count] = ring_out;
      ring_shift = 1'b1;
      ring_in = write_value[length - 1 - count];
      @(negedge clk_ring);
      ring_shift = 1'b0;
    end
  endtask

  task automatic read(input int length, output logic [LONGEST-1:0] read_value);
    logic [LONGEST-1:0] unused;
    capture();
    shift(length, '0, read_value);
    unused = read_value;
  endtask

  // Top segment written by software (interface section 8.3)
  function automatic logic [180:0] top_segment(logic isolation, logic power, logic [2:0] command,
                                               logic [10:0] node_count, logic [32:0] sizes,
                                               logic [26:0] current, logic [26:0] previous,
                                               logic [26:0] results, logic [26:0] seeds);
    logic [180:0] segment;
    segment = '0;
    segment[0] = isolation;
    segment[1] = power;
    segment[4:2] = command;
    segment[15:5] = node_count;
    segment[48:16] = sizes;
    segment[75:49] = current;
    segment[102:76] = previous;
    segment[129:103] = results;
    segment[156:130] = seeds;
    return segment;
  endfunction

  task automatic write(input int length, input logic [LONGEST-1:0] write_value);
    logic [LONGEST-1:0] unused;
    shift(length, write_value, unused);
    update();
  endtask

endmodule
