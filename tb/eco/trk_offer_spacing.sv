// ============================================================================
// trk_offer_spacing.sv : node offers 576 cycles after the last take
// ============================================================================
module trk_offer_spacing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_mode,
  input  logic [7:0]  node_valid,
  input  logic [7:0]  node_ready
);

  localparam longint unsigned SPACING = 576;

  // Edges are counted at clk. A take is an edge with node_valid and
  // node_ready high at one tile. An offer is raised at the edge before the
  // first edge that samples node_valid high, or at a take under a node_valid
  // that stays high.
  longint unsigned edge_count      = 0;
  longint unsigned last_take       = 0;
  bit              take_seen       = 1'b0;
  bit              take_before     = 1'b0;
  logic [7:0]      valid_before    = '0;
  longint unsigned takes           = 0;
  longint unsigned offers          = 0;
  longint unsigned offers_checked  = 0;
  longint unsigned least_spacing   = 0;
  longint unsigned misses          = 0;

  always @(posedge clk) begin
    longint unsigned raised;
    logic [7:0]      new_offer;
    edge_count++;

    // The spacing counts from takes in the same volume: a start, an abort
    // or a core reset clears it, and every one of them leaves run_mode low
    if (rst_n !== 1'b1 || run_mode !== 1'b1) begin
      take_seen = 1'b0;
    end

    new_offer = node_valid & (~valid_before | {8{take_before}});
    if (rst_n === 1'b1 && new_offer != 8'd0) begin
      offers++;
      raised = edge_count - 1;
      if (take_seen) begin
        offers_checked++;
        if (offers_checked == 1 || raised - last_take < least_spacing) begin
          least_spacing = raised - last_take;
        end
        if (raised - last_take < SPACING) begin
          misses++;
          if (misses == 1) begin
            $error("OFFERS node_valid %b raised %0d cycles after the take at edge %0d (edge %0d, %0.1f ns), under %0d",
                   node_valid, raised - last_take, last_take, raised, $realtime, SPACING);
          end
        end
      end
    end

    take_before = 1'b0;
    if (rst_n === 1'b1 && (node_valid & node_ready) != 8'd0) begin
      takes++;
      last_take   = edge_count;
      take_seen   = 1'b1;
      take_before = 1'b1;
    end
    valid_before = node_valid;
  end

  final begin
    $display("OFFERS %0d takes, %0d offers, %0d after a take in the same volume, least spacing %0d, %0d under %0d",
             takes, offers, offers_checked, least_spacing, misses, SPACING);
  end

endmodule

bind dispatcher trk_offer_spacing u_offer_spacing (
  .clk        (clk),
  .rst_n      (rst_n),
  .run_mode   (run_mode),
  .node_valid (node_valid),
  .node_ready (node_ready)
);
