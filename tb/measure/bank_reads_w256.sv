// ============================================================================
// bank_reads_w256.sv : bank reads of the derivative traced at the wrapper
// ============================================================================

// The derivative's banks and kernel store share the fakeram7_64x256 master,
// so bank reads are counted at the bank wrapper. A read there is one macro
// access, since the wrapper holds back only the writes of lanes 0 to 2.
bind sram_256x64 bank_read_monitor u_bank_read_monitor (
  .clk   (clk),
  .ce_in (ce),
  .we_in (we)
);
