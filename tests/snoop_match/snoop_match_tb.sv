// =============================================================================
// snoop_match_tb.sv : cycles from the snoop register to the match answer
// =============================================================================

module snoop_match_tb;

  import l2_tb_pkg::*;

  // The top-level testbench runs unchanged. This bench watches the release
  // engine's snoop register and the state that takes the match's answer by
  // their RTL names, which the sign-off bench may not reach.
  siargao_l2_tb bench ();

  localparam [2:0] SNOOP_INV_SEND = 3'd2;
  localparam [2:0] SNOOP_RESPOND  = 3'd5;
  localparam int   LIMIT          = 1;

  wire       clk      = bench.dut.u_release.clk;
  wire       accept   = bench.dut.u_release.snoop_accept;
  wire [2:0] state    = bench.dut.u_release.snoop_state;
  wire       comp     = bench.dut.u_release.u_owt.comp_valid;
  wire       line_hit = bench.dut.u_release.owt_line_hit;
  wire       reset    = bench.dut.u_release.fabric_reset_gpu;

  // ===========================================================================
  // Measurement
  // ===========================================================================

  // Sampled in the middle of each cycle. A snoop with snoop_accept high is
  // registered at the edge that ends the cycle, and its match is answered
  // at the edge that moves the engine to the answer or to the invalidation
  // of a miss. A fabric reset in between drops the snoop.
  bit waiting   = 1'b0;
  int cycles    = 0;
  bit saw_comp  = 1'b0;
  bit saw_hit   = 1'b0;
  int measured  = 0;
  int worst     = 0;
  int with_comp = 0;
  int hits      = 0;
  int over      = 0;

  always @(negedge clk) begin
    if (waiting && reset === 1'b1) begin
      waiting = 1'b0;
    end else if (waiting && (state === SNOOP_RESPOND || state === SNOOP_INV_SEND)) begin
      waiting = 1'b0;
      measured++;
      with_comp += saw_comp;
      hits      += saw_hit;
      if (cycles > worst) begin
        worst = cycles;
      end
      if (cycles > LIMIT && over < 5) begin
        fail($sformatf("snoop match answered %0d cycles after the snoop register", cycles));
      end
      over += (cycles > LIMIT);
    end else if (waiting) begin
      cycles++;
      saw_comp = saw_comp | (comp === 1'b1);
      saw_hit  = saw_hit | (line_hit === 1'b1);
    end
    if (accept === 1'b1 && !waiting) begin
      waiting  = 1'b1;
      cycles   = 0;
      saw_comp = 1'b0;
      saw_hit  = 1'b0;
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  final begin
    $display("snoops measured %0d, %0d with a Comp in their match cycle, %0d matching a write", measured, with_comp, hits);
    $display("FIGURE snoop_match_cycles %0d", worst);
    if (errors == 0 && measured > 0 && with_comp > 0 && hits > 0) begin
      $display("SNOOP MATCH PASS: every snoop matched in %0d cycle, at most %0d", worst, LIMIT);
    end else if (measured == 0 || with_comp == 0 || hits == 0) begin
      $display("SNOOP MATCH FAIL: the run gave no snoop, no Comp in a match cycle or no matching write");
    end else begin
      $display("SNOOP MATCH FAIL: %0d errors, worst %0d cycles", errors, worst);
    end
  end

endmodule
