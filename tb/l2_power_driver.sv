// =============================================================================
// l2_power_driver.sv : power-manager handshake driver and monitor
// =============================================================================

module l2_power_driver (
  input  logic clk,
  input  logic rst_pin_n,
  output logic pm_off_req,
  input  logic pm_off_ack
);

  import l2_tb_pkg::*;

  logic last_ack;
  logic last_req;

  initial begin
    pm_off_req = 1'b0;
    last_ack   = 1'b0;
    last_req   = 1'b0;
  end

  // Four-phase rules and the off state held through resets
  always @(posedge clk) begin
    if (started && pm_off_ack && !last_ack && !pm_off_req) begin
      fail("pm_off_ack rose without pm_off_req");
    end
    if (started && !pm_off_ack && last_ack && pm_off_req && last_req) begin
      fail("pm_off_ack fell while pm_off_req is high");
    end
    if (started && !rst_pin_n && pm_off_ack && !slices_off) begin
      fail("pm_off_ack high during a fabric reset taken with the slices on");
    end
    last_ack = pm_off_ack;
    last_req = pm_off_req;
  end

  task automatic power_down(input int timeout_cycles, output bit done);
    int waited;
    done = 1'b0;
    @(posedge clk);
    pm_off_req <= 1'b1;
    power_sequence = 1'b1;
    for (waited = 0; waited < timeout_cycles && !pm_off_ack; waited++) begin
      @(posedge clk);
    end
    if (!pm_off_ack) begin
      fail($sformatf("pm_off_ack did not rise within %0d fabric cycles of pm_off_req", timeout_cycles));
      return;
    end
    slices_off   = 1'b1;
    off_since_ns = $realtime;
    done         = 1'b1;
  endtask

  task automatic power_up(input int timeout_cycles, output bit done);
    int waited;
    done = 1'b0;
    @(posedge clk);
    pm_off_req <= 1'b0;
    power_up_ns  = $realtime;
    slices_off   = 1'b0;
    off_since_ns = FOREVER_NS;
    for (waited = 0; waited < timeout_cycles && pm_off_ack; waited++) begin
      @(posedge clk);
    end
    if (pm_off_ack) begin
      fail($sformatf("pm_off_ack did not fall within %0d fabric cycles of pm_off_req falling", timeout_cycles));
      return;
    end
    power_sequence = 1'b0;
    done           = 1'b1;
  endtask

endmodule
