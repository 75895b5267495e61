// =============================================================================
// slice_clocks_tb.sv : slice clocks held still while powered down
// =============================================================================

module slice_clocks_tb;

  import l2_tb_pkg::*;

  // The top-level testbench runs unchanged; this bench only watches it
  siargao_l2_tb bench ();

  // ===========================================================================
  // Off window
  // ===========================================================================

  // From pm_off_ack rising until pm_off_req falls, in function
  wire off_window = bench.pm_off_req === 1'b1 && bench.pm_off_ack === 1'b1
                    && bench.dut.scan_en === 1'b0 && bench.dut.scan_mode === 1'b0;

  int   off_windows          = 0;
  real  off_window_ns        = 0.0;
  int   rises  [NUM_SLICES]  = '{default: 0};
  bit   failed [NUM_SLICES]  = '{default: 1'b0};
  logic last   [NUM_SLICES]  = '{default: 1'bx};

  // ===========================================================================
  // Slice clock pins
  // ===========================================================================

  wire [NUM_SLICES-1:0] slice_clock;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    assign slice_clock[s] = bench.dut.g_slice[s].u_slice.clk_gpu;

    always @(slice_clock[s]) begin
      if (!off_window) begin
        if (last[s] === 1'b0 && slice_clock[s] === 1'b1) begin
          rises[s]++;
        end
      end else if (!failed[s]) begin
        failed[s] = 1'b1;
        fail($sformatf("slice %0d clock toggled to %b while the slices are off (pm_off_req and pm_off_ack high since %0.3f ns)",
                       s, slice_clock[s], off_window_ns));
      end
      last[s] = slice_clock[s];
    end
  end

  // A clock that never ran before the window shows nothing by stopping
  always @(posedge off_window) begin
    off_windows++;
    off_window_ns = $realtime;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (rises[s] == 0) begin
        fail($sformatf("slice %0d clock did not rise before power-down, so its stop cannot be checked", s));
      end
      rises[s]  = 0;
      failed[s] = 1'b0;
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  final begin
    if (errors == 0 && off_windows > 0) begin
      $display("SLICE CLOCKS PASS: every slice clock still through %0d power-down windows", off_windows);
    end else if (off_windows == 0) begin
      $display("SLICE CLOCKS FAIL: the run never powered the slices down");
    end else begin
      $display("SLICE CLOCKS FAIL: %0d errors over %0d power-down windows", errors, off_windows);
    end
  end

endmodule
