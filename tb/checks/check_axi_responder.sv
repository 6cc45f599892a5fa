// ============================================================================
// check_axi_responder.sv : AXI subordinate with stalls for the own checks
// ============================================================================
module check_axi_responder #(
  parameter logic [63:0] ENTRY = 64'h0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   axi_awid,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output int           reads,
  output int           writes
);

  // Every read beat holds four copies of ENTRY, a seed that lies in the
  // volume, so that seed loads and voxel reads both return known values
  logic [43:0] read_bursts [$];
  logic [3:0]  write_ids [$];
  int          write_data_beats;
  int          beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_bursts.delete();
      write_ids.delete();
      write_data_beats = 0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        read_bursts.push_back({axi_arid, axi_araddr, axi_arlen});
        reads++;
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        write_ids.push_back(axi_awid);
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1 && axi_wlast === 1'b1) begin
        write_data_beats++;
        writes++;
      end
    end
  end

  // Ready signals stall at random
  always @(negedge clk) begin
    axi_arready <= 1'($urandom_range(0, 3) != 0);
    axi_awready <= 1'($urandom_range(0, 3) != 0);
    axi_wready  <= 1'($urandom_range(0, 3) != 0);
  end

  // Read data, one burst after another
  initial begin
    reads = 0;
    writes = 0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    forever begin
      @(negedge clk);
      if (rst_n === 1'b1 && read_bursts.size() > 0) begin
        logic [43:0] burst;
        burst = read_bursts.pop_front();
        beat = 0;
        while (beat <= int'(burst[7:0])) begin
          axi_rvalid = 1'b1;
          axi_rid = burst[43:40];
          axi_rdata = {4{ENTRY}};
          axi_rlast = (beat == int'(burst[7:0]));
          @(posedge clk);
          if (axi_rready === 1'b1) begin
            beat++;
          end
          @(negedge clk);
        end
        axi_rvalid = 1'b0;
        axi_rlast = 1'b0;
      end
    end
  end

  // Write responses once address and last data beat have both arrived
  initial begin
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    forever begin
      @(negedge clk);
      if (rst_n === 1'b1 && write_ids.size() > 0 && write_data_beats > 0) begin
        axi_bvalid = 1'b1;
        axi_bid = write_ids.pop_front();
        write_data_beats--;
        @(posedge clk iff axi_bready === 1'b1);
        @(negedge clk);
        axi_bvalid = 1'b0;
      end
    end
  end

endmodule
