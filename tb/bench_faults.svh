// ----------------------------------------------------------------------
// bench_faults.svh    Read faults planted in the macro models
// ----------------------------------------------------------------------

// The fault models are bound into the kit's macro models, so that the RTL
// and every netlist that keeps the macro instances get the same faults.
// Each model finds its macro from its own instance path and asks the
// testbench's fault list at every BIST read.
//
// The simulator resolves the model's read register once per module, so the
// single-port fault model takes the word width as a parameter to get one
// module for each macro size. Each deposit is read back, so that a fault
// that does not land fails the run instead of passing as a healthy macro.

// ======================================================================
// Single-port macros
// ======================================================================
module bench_fault_1p #(
  parameter int BITS = 64
) (
  input wire       clk,
  input wire       bist_en,
  input wire       men,
  input wire       wen,
  input wire       ren,
  input wire [7:0] addr
);

  int macro;

  initial begin
    macro = tb_mirabelle.macro_number($sformatf("%m"));
    if (macro >= 0)
      tb_mirabelle.macro_claims[macro]++;
  end

  // The fault goes into the model's read register just after the read
  // edge and stays until the next read, as a faulty word reads out.
  always @(posedge clk) begin : plant
    int position;
    bit value;
    if (bist_en && men && ren && !wen && tb_mirabelle.fault_hit(macro, 1'b0, addr, position, value)) begin
      #1;
      i_SRAM_1P_behavioral_bm_bist.dr_r[position] = value;
      if (i_SRAM_1P_behavioral_bm_bist.dr_r[position] !== value || $bits(i_SRAM_1P_behavioral_bm_bist.dr_r) != BITS)
        tb_mirabelle.fault_misses++;
    end
  end

endmodule

// ======================================================================
// Two-port macros
// ======================================================================
module bench_fault_2p (
  input wire       a_clk,
  input wire       a_bist_en,
  input wire       a_men,
  input wire       a_wen,
  input wire       a_ren,
  input wire [7:0] a_addr,
  input wire       b_clk,
  input wire       b_bist_en,
  input wire       b_men,
  input wire       b_wen,
  input wire       b_ren,
  input wire [7:0] b_addr
);

  int macro;

  initial begin
    macro = tb_mirabelle.macro_number($sformatf("%m"));
    if (macro >= 0)
      tb_mirabelle.macro_claims[macro]++;
  end

  always @(posedge a_clk) begin : plant_a
    int position;
    bit value;
    if (a_bist_en && a_men && a_ren && !a_wen && tb_mirabelle.fault_hit(macro, 1'b0, a_addr, position, value)) begin
      #1;
      i_SRAM_2P_behavioral_bm_bist.dr_a_r[position] = value;
      if (i_SRAM_2P_behavioral_bm_bist.dr_a_r[position] !== value)
        tb_mirabelle.fault_misses++;
    end
  end

  always @(posedge b_clk) begin : plant_b
    int position;
    bit value;
    if (b_bist_en && b_men && b_ren && !b_wen && tb_mirabelle.fault_hit(macro, 1'b1, b_addr, position, value)) begin
      #1;
      i_SRAM_2P_behavioral_bm_bist.dr_b_r[position] = value;
      if (i_SRAM_2P_behavioral_bm_bist.dr_b_r[position] !== value)
        tb_mirabelle.fault_misses++;
    end
  end

endmodule

// ======================================================================
// Binding
// ======================================================================
bind RM_IHPSG13_1P_64x64_c2_bm_bist bench_fault_1p #(.BITS(64)) u_bench_fault (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .men (A_BIST_MEN), .wen (A_BIST_WEN), .ren (A_BIST_REN),
  .addr (8'(A_BIST_ADDR))
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist bench_fault_1p #(.BITS(32)) u_bench_fault (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .men (A_BIST_MEN), .wen (A_BIST_WEN), .ren (A_BIST_REN),
  .addr (A_BIST_ADDR)
);

bind RM_IHPSG13_1P_256x48_c2_bm_bist bench_fault_1p #(.BITS(48)) u_bench_fault (
  .clk (A_BIST_CLK), .bist_en (A_BIST_EN), .men (A_BIST_MEN), .wen (A_BIST_WEN), .ren (A_BIST_REN),
  .addr (A_BIST_ADDR)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist bench_fault_2p u_bench_fault (
  .a_clk (A_BIST_CLK), .a_bist_en (A_BIST_EN), .a_men (A_BIST_MEN), .a_wen (A_BIST_WEN), .a_ren (A_BIST_REN),
  .a_addr (A_BIST_ADDR),
  .b_clk (B_BIST_CLK), .b_bist_en (B_BIST_EN), .b_men (B_BIST_MEN), .b_wen (B_BIST_WEN), .b_ren (B_BIST_REN),
  .b_addr (B_BIST_ADDR)
);
