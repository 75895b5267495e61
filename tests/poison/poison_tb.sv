// =============================================================================
// poison_tb.sv : parity error planted in a write-combining buffer entry
// =============================================================================

module poison_tb;

  import l2_tb_pkg::*;
  import l2_fabric_pkg::*;

  // The top-level testbench runs its poison case unchanged. This bench
  // inverts one byte parity bit of the case's buffer entry, which no port
  // can do, so it reaches the mask memory by its RTL name.
  siargao_l2_tb bench ();

  localparam int SLICE = 5;

  wire        clk_slice = bench.dut.g_slice[SLICE].u_slice.clk_gpu;
  wire [63:0] live      = bench.dut.g_slice[SLICE].u_slice.u_write_buffer.live;

  int planted_entry = -1;
  int planted_byte  = -1;

  // Slice-local sector address: tag, set and sector, without the slice bits
  function automatic bit [31:0] local_address(sector_t sector);
    return {sector[34:11], sector[10:5], sector[1:0]};
  endfunction

  // ===========================================================================
  // Planting
  // ===========================================================================

  // One edge after the store has opened its entry, its mask word holds the
  // store's byte enables and parity. The parity bit of the lowest enabled
  // byte is inverted, so the drain read finds that byte in error.
  always @(posedge clk_slice) begin
    if (poison_expected.size() > 0 && !bench.poison_planted) begin
      if (slice_of(bench.poison_sector) != SLICE) begin
        fail($sformatf("poison case stores to slice %0d, this bench plants in slice %0d", slice_of(bench.poison_sector), SLICE));
        bench.poison_planted = 1'b1;
      end
      for (int e = 0; e < 64 && planted_entry < 0; e++) begin
        if (live[e] === 1'b1
            && bench.dut.g_slice[SLICE].u_slice.u_write_buffer.address[e] === local_address(bench.poison_sector)) begin
          planted_entry = e;
        end
      end
      if (planted_entry >= 0) begin
        @(negedge clk_slice);
        for (int b = 0; b < 32 && planted_byte < 0; b++) begin
          if (bench.dut.g_slice[SLICE].u_slice.u_write_buffer.u_mask_ram.u_macro.mem[planted_entry][b] === 1'b1) begin
            planted_byte = b;
          end
        end
        if (planted_byte < 0) begin
          fail($sformatf("buffer entry %0d of slice %0d has no enabled byte", planted_entry, SLICE));
        end else begin
          bench.dut.g_slice[SLICE].u_slice.u_write_buffer.u_mask_ram.u_macro.mem[planted_entry][32 + planted_byte] =
            ~bench.dut.g_slice[SLICE].u_slice.u_write_buffer.u_mask_ram.u_macro.mem[planted_entry][32 + planted_byte];
          $display("parity of byte %0d inverted in buffer entry %0d of slice %0d at %0.3f ns", planted_byte, planted_entry, SLICE, $realtime);
        end
        bench.poison_planted = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  final begin
    if (errors == 0 && planted_byte >= 0) begin
      $display("POISON PASS: the poisoned write left with its poison bit and its release returned rsp_error");
    end else if (planted_byte < 0) begin
      $display("POISON FAIL: no parity error was planted");
    end else begin
      $display("POISON FAIL: %0d errors", errors);
    end
  end

endmodule
