// ============================================================================
// trk_ring_driver.sv : register ring controller for the testbench
// ============================================================================
module trk_ring_driver (
  input  logic clk_ring,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_capture,
  output logic ring_update,
  input  logic ring_out
);

  localparam int MAX_BITS    = 512;
  localparam int MARKER_BITS = 32;

  // Ring position p of the last capture, and the length that the marker showed
  logic [MAX_BITS-1:0] captured;
  int                  found_length;
  int                  ones_seen;

  int      accesses;
  realtime update_time;

  initial begin
    ring_in      = 1'b0;
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    accesses     = 0;
    found_length = 0;
  end

  // Controls change at the falling edge, so the rising edge samples them cleanly
  task automatic drive(input logic shift, input logic capture, input logic update, input logic data);
    @(negedge clk_ring);
    ring_shift   = shift;
    ring_capture = capture;
    ring_update  = update;
    ring_in      = data;
  endtask

  task automatic idle();
    drive(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // Capture, shift length bits with value, then update when asked.
  // ring_out is sampled before each shift edge, so sample k is position length - 1 - k.
  task automatic write(input int length, input logic [MAX_BITS-1:0] value, input logic update);
    drive(1'b0, 1'b1, 1'b0, 1'b0);
    for (int step = 0; step < length; step++) begin
      drive(1'b1, 1'b0, 1'b0, value[length-1-step]);
      captured[length-1-step] = ring_out;
    end
    if (update) begin
      drive(1'b0, 1'b0, 1'b1, 1'b0);
      @(posedge clk_ring);
      update_time = $realtime;
    end
    idle();
    accesses = accesses + 1;
  endtask

  // Capture and shift now, update later with commit, so that an update can be
  // timed to an event
  task automatic prepare(input int length, input logic [MAX_BITS-1:0] value);
    drive(1'b0, 1'b1, 1'b0, 1'b0);
    for (int step = 0; step < length; step++) begin
      drive(1'b1, 1'b0, 1'b0, value[length-1-step]);
      captured[length-1-step] = ring_out;
    end
    idle();
  endtask

  task automatic commit();
    drive(1'b0, 1'b0, 1'b1, 1'b0);
    @(posedge clk_ring);
    update_time = $realtime;
    idle();
    accesses = accesses + 1;
  endtask

  // Update at the very next rising edge, for an update timed to a clk_core
  // edge; the caller keeps clear of a rising edge of clk_ring
  task automatic update_now();
    ring_update = 1'b1;
    @(posedge clk_ring);
    update_time = $realtime;
    idle();
    accesses = accesses + 1;
  endtask

  // Capture and shift without update. A random marker shifted in first shows
  // the ring length, which is expected_length or else alternate_length.
  task automatic read(input int expected_length, input int alternate_length);
    logic [MARKER_BITS-1:0] marker;
    logic [MAX_BITS+MARKER_BITS-1:0] samples;
    int limit;
    int step;

    marker = $urandom;
    limit  = (expected_length > alternate_length ? expected_length : alternate_length) + MARKER_BITS;
    found_length = 0;
    ones_seen = 0;
    samples = '0;

    drive(1'b0, 1'b1, 1'b0, 1'b0);
    step = 0;
    while (step < limit && found_length == 0) begin
      drive(1'b1, 1'b0, 1'b0, step < MARKER_BITS ? marker[step] : 1'b0);
      samples[step] = ring_out;
      if (ring_out !== 1'b0) begin
        ones_seen = ones_seen + 1;
      end
      step = step + 1;
      if (step == expected_length + MARKER_BITS && samples[expected_length +: MARKER_BITS] === marker) begin
        found_length = expected_length;
      end else if (step == alternate_length + MARKER_BITS && samples[alternate_length +: MARKER_BITS] === marker) begin
        found_length = alternate_length;
      end
    end
    idle();

    captured = '0;
    for (int position = 0; position < found_length; position++) begin
      captured[position] = samples[found_length - 1 - position];
    end
    accesses = accesses + 1;
  endtask

endmodule
