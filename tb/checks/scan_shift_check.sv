// ============================================================================
// scan_shift_check.sv : shift patterns into chains and compare outputs
// ============================================================================
module scan_shift_check #(
  parameter int CHAINS = 12
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  // Chain table: length [23:8], polarity [7:4], clock [3:0]
  logic [23:0] table_words [CHAINS];
  int          length [CHAINS];
  logic        polarity [CHAINS];
  int          longest;
  int          last_edge;
  int          compared;
  int          chain_errors [CHAINS];
  string       table_path;

  // Pattern of chain k before shift edge e: alternating bits that fill the
  // longest chain, then a walking one among zeros and a walking zero among
  // ones, each at an offset of its own chain
  function automatic logic pattern(int chain, int edge_index);
    int offset;
    offset = edge_index - longest;
    if (offset < 0) begin
      return logic'((edge_index + chain) % 2);
    end
    if (offset < 32) begin
      return logic'(offset == 4 + (chain % 24));
    end
    if (offset < 64) begin
      return logic'(offset - 32 != 4 + ((chain * 7) % 24));
    end
    return logic'(edge_index % 3 == chain % 3);
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    $readmemh(table_path, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain])) begin
        $fatal(1, "chain table %s has no entry for chain %0d", table_path, chain);
      end
      length[chain] = int'(table_words[chain][23:8]);
      polarity[chain] = table_words[chain][4];
      chain_errors[chain] = 0;
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has no length in %s", chain, table_path);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    last_edge = 2 * longest + 64;
  end

  // Drive
  // After n shift edges, chain k shows the bit driven before edge n - L(k),
  // inverted when the chain's polarity is 1
  int edges;

  initial begin
    done = 0;
    errors = 0;
    compared = 0;
    edges = 0;
    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    forever begin
      @(posedge clk);
      edges++;
      @(negedge clk);

      // Compare
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = pattern(chain, edges - length[chain]) ^ polarity[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            errors++;
            chain_errors[chain]++;
            if (chain_errors[chain] <= 3) begin
              $display("chain %0d after %0d edges: scan_out %b, expected %b", chain, edges,
                       scan_out[chain], expected);
            end
          end
        end
      end

      if (edges >= last_edge) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edges);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] > 0) begin
        $display("chain %0d: %0d mismatches, length %0d, polarity %0d", chain, chain_errors[chain],
                 length[chain], polarity[chain]);
      end
    end
    $display("compared %0d bits over %0d edges, longest chain %0d", compared, edges, longest);
    done = 1;
  end

endmodule
