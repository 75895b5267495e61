// =============================================================================
// l2_fabric_model.sv : fabric partner with memory, credits and snoops
// =============================================================================

package l2_fabric_pkg;

  import l2_tb_pkg::*;

  localparam int TXREQ = 0;
  localparam int TXDAT = 1;
  localparam int TXRSP = 2;

  localparam int RXREQ = 0;
  localparam int RXRSP = 1;
  localparam int RXDAT = 2;
  localparam int RXSNP = 3;

  localparam int MAX_CREDITS = 15;

  // Credits that the design may have outstanding on a receive channel
  function automatic int rx_buffer_credits(int channel);
    case (channel)
      RXRSP:   return MAX_CREDITS;
      default: return 4;
    endcase
  endfunction

  class FabricWrite;
    int         txnid;
    sector_t    sector;
    int         opcode;
    real        t_request;
    real        t_comp;
    real        t_ready;
    bit         has_data;
    bit         error;
    bit         deferred;
    bit [31:0]  enables;
    bit [255:0] data;

    function new(int txnid_value, sector_t sector_value, int opcode_value, real t);
      txnid     = txnid_value;
      sector    = sector_value;
      opcode    = opcode_value;
      t_request = t;
      t_comp    = FOREVER_NS;
      t_ready   = FOREVER_NS;
      has_data  = 1'b0;
      error     = 1'b0;
      deferred  = 1'b0;
      enables   = '0;
      data      = '0;
    endfunction
  endclass

  class FabricRead;
    int         txnid;
    sector_t    sector;
    bit [255:0] data;
    real        t_ready;
    bit         error;
  endclass

  class Snoop;
    int         txnid;
    line_t      line;
    bit         invalidating;
    bit         from_agent;
    real        t_sent;
    real        t_ready;
    real        t_answer;
    int         resp;
  endclass

  // Knobs of the partner, changed by tests between phases
  class FabricKnobs;
    int  credits[3];
    int  credit_delay_min[3];
    int  credit_delay_max[3];
    int  read_delay_min;
    int  read_delay_max;
    int  comp_delay_min;
    int  comp_delay_max;
    int  comp_hold;
    int  agent_per_mille;
    int  snoop_per_mille;
    int  snoop_on_comp_percent;
    int  read_error_per_mille;
    int  write_error_per_mille;
    int  retry_delay;
    int  comp_error_resp;

    // Write data reaches memory with its Comp, so that a fabric reset loses
    // the data of every write that it fails
    bit  commit_at_comp;

    function new();
      for (int ch = 0; ch < 3; ch++) begin
        credits[ch]          = MAX_CREDITS;
        credit_delay_min[ch] = 1;
        credit_delay_max[ch] = 3;
      end
      read_delay_min        = 4;
      read_delay_max        = 20;
      comp_delay_min        = 2;
      comp_delay_max        = 12;
      comp_hold             = 0;
      agent_per_mille       = 0;
      snoop_per_mille       = 0;
      snoop_on_comp_percent = 0;
      read_error_per_mille  = 0;
      write_error_per_mille = 0;
      retry_delay           = 40;
      comp_error_resp       = 2;
      commit_at_comp        = 1'b0;
    endfunction
  endclass

  FabricKnobs knobs = new();

  // Directed phases hold the answer of chosen sectors back, or fail a write
  bit       held_reads[sector_t];
  bit       held_comps[sector_t];
  bit       failed_writes[sector_t];
  bit       failed_reads[sector_t];
  int       held_txnid = -1;

  // Comp flits whose txnid no write holds, {txnid, resp}, sent in order on
  // rxrsp cycles that carry no real Comp, also while Comps are held back.
  // The Interface Specification, section 5.4, has the design drop them.
  bit [9:0] stray_comps[$];
  longint   stray_comps_sent = 0;

  // Sectors whose buffer entry a check outside the bench gave a parity error
  bit       poison_expected[sector_t];
  int       poison_seen[sector_t];

  // Fabric traffic per sector, for directed checks
  int       writes_to[sector_t];
  int       reads_to[sector_t];
  int       last_write_opcode[sector_t];
  bit [31:0] last_write_enables[sector_t];
  longint   data_flits_seen = 0;

  // Pool of lines that the agent and random snoops pick from
  line_t agent_lines[$];
  line_t snoop_lines[$];
  Snoop  snoop_queue[$];
  bit [7:0] config_queue[$];
  int    outstanding_writes = 0;
  int    outstanding_reads  = 0;
  int    outstanding_snoops = 0;
  longint writes_seen = 0;
  longint reads_seen  = 0;
  longint snoops_answered = 0;
  longint in_flight_answers = 0;
  longint same_cycle_snoops = 0;

  function automatic void clear_holds();
    held_reads.delete();
    held_comps.delete();
    failed_writes.delete();
    failed_reads.delete();
    held_txnid = -1;
    stray_comps.delete();
  endfunction

  function automatic int count_writes(sector_t sector);
    return writes_to.exists(sector) ? writes_to[sector] : 0;
  endfunction

  function automatic int count_reads(sector_t sector);
    return reads_to.exists(sector) ? reads_to[sector] : 0;
  endfunction

  function automatic void send_config(bit write_through);
    config_queue.push_back({7'd0, write_through});
  endfunction

  function automatic Snoop queue_snoop(line_t line, bit invalidating, bit from_agent, real t_ready);
    Snoop snoop;
    snoop              = new();
    snoop.line         = line;
    snoop.invalidating = invalidating;
    snoop.from_agent   = from_agent;
    snoop.t_ready      = t_ready;
    snoop.t_sent       = 0.0;
    snoop.t_answer     = FOREVER_NS;
    snoop.resp         = -1;
    snoop.txnid        = 0;
    snoop_queue.push_back(snoop);
    return snoop;
  endfunction

  function automatic void send_snoop(line_t line, bit invalidating, bit from_agent, real t_ready);
    void'(queue_snoop(line, invalidating, from_agent, t_ready));
  endfunction

endpackage

module l2_fabric_model (
  input  logic         clk,
  input  logic         rst_pin_n,
  input  logic         gpu_rst_pin_n,
  input  logic         txreq_flitv,
  input  logic [51:0]  txreq_flit,
  output logic         txreq_lcrdv,
  input  logic         txdat_flitv,
  input  logic [296:0] txdat_flit,
  output logic         txdat_lcrdv,
  input  logic         txrsp_flitv,
  input  logic [13:0]  txrsp_flit,
  output logic         txrsp_lcrdv,
  output logic         rxreq_flitv,
  output logic [19:0]  rxreq_flit,
  input  logic         rxreq_lcrdv,
  output logic         rxrsp_flitv,
  output logic [13:0]  rxrsp_flit,
  input  logic         rxrsp_lcrdv,
  output logic         rxdat_flitv,
  output logic [265:0] rxdat_flit,
  input  logic         rxdat_lcrdv,
  output logic         rxsnp_flitv,
  output logic [51:0]  rxsnp_flit,
  input  logic         rxsnp_lcrdv,
  input  logic         pm_off_ack
);

  import l2_tb_pkg::*;
  import l2_ref_model_pkg::*;
  import l2_fabric_pkg::*;

  Random      random;
  FabricWrite writes[32];
  FabricRead  reads[32];
  Snoop       snoops[256];
  int         data_order[$];
  FabricWrite comp_order[$];
  real        credit_time[3][MAX_CREDITS + 1];
  int         credit_head[3];
  int         credit_count[3];
  int         credits_held[3];
  int         credits_given[4];
  real        last_comp[line_t];
  line_t      unproven[$];
  real        unproven_time[$];
  int         next_snoop_txnid;
  int         gpu_reset_age;
  int         config_txnid;

  initial begin
    random = new(64'h7777);
    gpu_reset_age = 0;
    reset_state();
    txreq_lcrdv = 1'b0;
    txdat_lcrdv = 1'b0;
    txrsp_lcrdv = 1'b0;
    rxreq_flitv = 1'b0;
    rxreq_flit  = '0;
    rxrsp_flitv = 1'b0;
    rxrsp_flit  = '0;
    rxdat_flitv = 1'b0;
    rxdat_flit  = '0;
    rxsnp_flitv = 1'b0;
    rxsnp_flit  = '0;
  end

  function automatic void reseed(bit [63:0] seed);
    random = new(seed);
  endfunction

  // The partner resets with the link: every transaction and credit is dropped
  function automatic void reset_state();
    for (int i = 0; i < 32; i++) begin
      writes[i] = null;
      reads[i]  = null;
    end
    for (int i = 0; i < 256; i++) begin
      snoops[i] = null;
    end
    data_order.delete();
    comp_order.delete();
    for (int ch = 0; ch < 3; ch++) begin
      credit_head[ch]  = 0;
      credit_count[ch] = 0;
      credits_held[ch] = 0;
    end
    for (int ch = 0; ch < 4; ch++) begin
      credits_given[ch] = 0;
    end
    snoop_queue.delete();
    config_queue.delete();
    stray_comps.delete();
    outstanding_writes = 0;
    outstanding_reads  = 0;
    outstanding_snoops = 0;
    next_snoop_txnid   = 0;
    config_txnid       = 0;
    unproven.delete();
    unproven_time.delete();
  endfunction

  function automatic real now_plus(int cycles);
    return $realtime + real'(cycles) * fabric_period_ns - 0.001;
  endfunction

  function automatic bit write_outstanding_to_sector(sector_t sector);
    for (int i = 0; i < 32; i++) begin
      if (writes[i] != null && writes[i].sector == sector) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Outgoing channels of the design
  // ===========================================================================

  function automatic void take_credit(int channel, string name);
    if (credits_held[channel] == 0) begin
      fail($sformatf("%s flit sent without a credit", name));
    end else begin
      credits_held[channel]--;
    end
    free_credit(channel, now_plus(random.range(knobs.credit_delay_min[channel], knobs.credit_delay_max[channel])));
  endfunction

  // Credits come back in order, each after its delay
  function automatic void free_credit(int channel, real t);
    if (credit_count[channel] <= MAX_CREDITS) begin
      credit_time[channel][(credit_head[channel] + credit_count[channel]) % (MAX_CREDITS + 1)] = t;
      credit_count[channel]++;
    end
  endfunction

  function automatic void on_txreq(bit [51:0] flit);
    int      opcode;
    int      txnid;
    sector_t sector;
    opcode = int'(flit[51:48]);
    txnid  = int'(flit[47:40]);
    sector = flit[39:5];
    take_credit(TXREQ, "txreq");
    if (slices_off) begin
      fail($sformatf("txreq opcode %0d to %h while the slices are off", opcode, flit[39:0]));
    end
    if (verbose) note($sformatf("txreq opcode %0d txnid %h addr %h", opcode, txnid, flit[39:0]));
    if (flit[4:0] != 0) begin
      fail($sformatf("txreq address %h is not sector aligned", flit[39:0]));
    end
    if (opcode == 1) begin
      FabricRead read;
      reads_seen++;
      if (txnid < 8'h20 || txnid > 8'h3F) begin
        fail($sformatf("ReadNoSnp txnid %h outside 20-3F", txnid));
        return;
      end
      if (reads[txnid - 8'h20] != null) begin
        fail($sformatf("ReadNoSnp txnid %h reused while outstanding", txnid));
      end
      if (write_outstanding_to_sector(sector)) begin
        fail($sformatf("ReadNoSnp of %h overtakes an outstanding write to that sector", addr_of_sector(sector)));
      end
      reads_to[sector] = count_reads(sector) + 1;
      read         = new();
      read.txnid   = txnid;
      read.sector  = sector;
      read.data    = model.read_fabric(sector);
      read.t_ready = now_plus(random.range(knobs.read_delay_min, knobs.read_delay_max));
      read.error   = int'(random.next() % 1000) < knobs.read_error_per_mille;
      if (failed_reads.exists(sector)) begin
        failed_reads.delete(sector);
        read.error = 1'b1;
      end
      if (read.error) begin
        read.data = random.data256();
      end
      reads[txnid - 8'h20] = read;
      outstanding_reads++;
    end else if (opcode == 2 || opcode == 3) begin
      FabricWrite write;
      real        t;
      writes_seen++;
      t = $realtime;
      if (txnid > 8'h1F) begin
        fail($sformatf("write txnid %h outside 00-1F", txnid));
        return;
      end
      if (writes[txnid] != null) begin
        fail($sformatf("write txnid %h reused while outstanding", txnid));
      end
      if (write_outstanding_to_sector(sector)) begin
        fail($sformatf("second write to %h while the first is outstanding", addr_of_sector(sector)));
      end
      writes_to[sector]         = count_writes(sector) + 1;
      last_write_opcode[sector] = opcode;
      write         = new(txnid, sector, opcode, t);
      writes[txnid] = write;
      data_order.push_back(txnid);
      outstanding_writes++;
      for (int i = unproven.size() - 1; i >= 0; i--) begin
        if (unproven[i] == line_of_sector(sector)) begin
          unproven.delete(i);
          unproven_time.delete(i);
        end
      end
    end else begin
      fail($sformatf("txreq opcode %0d is not ReadNoSnp or WriteNoSnp", opcode));
    end
  endfunction

  function automatic void on_txdat(bit [296:0] flit);
    int         txnid;
    bit         poison;
    bit [31:0]  enables;
    bit [255:0] data;
    FabricWrite write;
    string      message;
    txnid   = int'(flit[296:289]);
    poison  = flit[288];
    enables = flit[287:256];
    data    = flit[255:0];
    take_credit(TXDAT, "txdat");
    if (data_order.size() == 0) begin
      fail($sformatf("txdat txnid %h with no write request waiting for data", txnid));
      return;
    end
    if (data_order[0] != txnid) begin
      fail($sformatf("txdat txnid %h out of request order, expected %h", txnid, data_order[0]));
      return;
    end
    void'(data_order.pop_front());
    write = writes[txnid];
    if (verbose) note($sformatf("txdat txnid %h addr %h be %h data %h", txnid, addr_of_sector(write.sector), enables, data));
    if (poison && poison_expected.exists(write.sector)) begin
      poison_seen[write.sector] = poison_seen.exists(write.sector) ? poison_seen[write.sector] + 1 : 1;

      // The design marks the next release of every client, as for a Comp error
      write_errors++;
      last_write_error_ns = $realtime;
    end else if (poison) begin
      fail($sformatf("write to %h poisoned, though no parity error was planted in its buffer entry", addr_of_sector(write.sector)));
    end
    if (write.opcode == 3 && enables != '1) begin
      fail($sformatf("WriteNoSnpFull to %h with byte enables %h", addr_of_sector(write.sector), enables));
    end
    write.has_data = 1'b1;
    data_flits_seen++;
    last_write_enables[write.sector] = enables;
    write.error    = int'(random.next() % 1000) < knobs.write_error_per_mille;
    if (failed_writes.exists(write.sector)) begin
      failed_writes.delete(write.sector);
      write.error = 1'b1;
    end
    if (write.error) begin
      write_errors++;
      last_write_error_ns = $realtime;
      epoch++;
    end else if (knobs.commit_at_comp) begin
      if (!model.check_write(write.sector, enables, data, message)) begin
        fail(message);
      end
      write.deferred = 1'b1;
      write.enables  = enables;
      write.data     = data;
    end else if (!model.dut_write(write.sector, enables, data, message)) begin
      fail(message);
    end
    write.t_ready = now_plus(random.range(knobs.comp_delay_min, knobs.comp_delay_max));
    comp_order.push_back(write);
  endfunction

  function automatic void on_txrsp(bit [13:0] flit);
    int         opcode;
    int         txnid;
    int         resp;
    Snoop       snoop;
    bit         must;
    bit         may;
    take_credit(TXRSP, "txrsp");
    opcode = int'(flit[13:10]);
    txnid  = int'(flit[9:2]);
    resp   = int'(flit[1:0]);
    snoop  = snoops[txnid];
    if (opcode != 2) begin
      fail($sformatf("txrsp opcode %0d is not SnpResp", opcode));
      return;
    end
    if (snoop == null) begin
      fail($sformatf("SnpResp txnid %h answers no outstanding snoop", txnid));
      return;
    end
    snoops[txnid] = null;
    outstanding_snoops--;
    snoops_answered++;
    snoop.resp     = int'(flit[1:0]);
    snoop.t_answer = $realtime;
    if (resp > 1) begin
      fail($sformatf("SnpResp resp %0d is not 0 or 1", resp));
    end

    // Write in flight only while a write to the line is outstanding
    must = 1'b0;
    may  = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (writes[i] != null && line_of_sector(writes[i].sector) == snoop.line) begin
        may = 1'b1;
        if (writes[i].t_request < snoop.t_sent && writes[i].t_comp > $realtime) begin
          must = 1'b1;
        end
      end
    end
    if (last_comp.exists(snoop.line) && last_comp[snoop.line] > snoop.t_sent - 60.0 * fabric_period_ns) begin
      may = 1'b1;
    end
    if (resp == 1) begin
      in_flight_answers++;
      if (slices_off && snoop.t_sent > off_since_ns) begin
        fail($sformatf("snoop of line %h answered write in flight while the slices are off", {snoop.line, 7'b0}));
      end
      if (!may) begin
        unproven.push_back(snoop.line);
        unproven_time.push_back($realtime);
      end
    end else if (must) begin
      fail($sformatf("snoop of line %h answered no copy while a write to it is outstanding", {snoop.line, 7'b0}));
    end

    // The agent repeats an invalidating snoop until no write is in flight
    if (snoop.from_agent) begin
      if (resp == 0) begin
        model.snoop_done(snoop.line, snoop.t_sent, $realtime);
      end else begin
        send_snoop(snoop.line, 1'b1, 1'b1, now_plus(knobs.retry_delay));
      end
    end
  endfunction

  // ===========================================================================
  // Outside agent and random snoops
  // ===========================================================================

  function automatic void agent_step();
    line_t      line;
    sector_t    sector;
    bit [31:0]  mask;
    bit [255:0] data;
    if (agent_lines.size() > 0 && int'(random.next() % 1000) < knobs.agent_per_mille) begin
      line = agent_lines[random.range(0, agent_lines.size() - 1)];
      for (int i = 0; i < 4; i++) begin
        sector = sector_in_line(line, i);
        mask   = owned_mask(sector, OWNER_AGENT);
        if (mask != 0 && random.chance(60)) begin
          data = model.fresh_data(sector, mask, random);
          model.agent_write(sector, mask, data, $realtime);
        end
      end
      send_snoop(line, 1'b1, 1'b1, now_plus(random.range(0, 8)));
    end
    if (snoop_lines.size() > 0 && int'(random.next() % 1000) < knobs.snoop_per_mille) begin
      line = snoop_lines[random.range(0, snoop_lines.size() - 1)];
      for (int i = 0; i < 32; i++) begin
        if (writes[i] != null && random.chance(50)) begin
          line = line_of_sector(writes[i].sector);
        end
      end
      send_snoop(line, random.chance(50), 1'b0, $realtime);
    end
  endfunction

  // Agent data in every sector of a line, then its invalidating snoop
  function automatic void agent_write_line(line_t line, bit with_snoop);
    sector_t    sector;
    bit [31:0]  mask;
    bit [255:0] data;
    for (int i = 0; i < 4; i++) begin
      sector = sector_in_line(line, i);
      mask   = owned_mask(sector, OWNER_AGENT);
      if (mask != 0) begin
        data = model.fresh_data(sector, mask, random);
        model.agent_write(sector, mask, data, $realtime);
      end
    end
    if (with_snoop) begin
      send_snoop(line, 1'b1, 1'b1, $realtime);
    end
  endfunction

  // ===========================================================================
  // Cycle
  // ===========================================================================

  always @(posedge clk) begin
    if (started && $isunknown({txreq_flitv, txdat_flitv, txrsp_flitv, rxreq_lcrdv, rxrsp_lcrdv, rxdat_lcrdv, rxsnp_lcrdv, pm_off_ack})) begin
      fail("a fabric flitv, lcrdv or pm_off_ack is unknown");
    end
    if ((txreq_flitv === 1'b1 && $isunknown(txreq_flit)) || (txdat_flitv === 1'b1 && $isunknown(txdat_flit[296:256]))
        || (txrsp_flitv === 1'b1 && $isunknown(txrsp_flit))) begin
      fail("a fabric flit is unknown where its flitv is high");
    end
    if (!rst_pin_n) begin
      if (txreq_flitv || txdat_flitv || txrsp_flitv) begin
        fail("a fabric flitv is high while rst_fabric_n is low");
      end
      if (rxreq_lcrdv || rxrsp_lcrdv || rxdat_lcrdv || rxsnp_lcrdv) begin
        fail("a fabric lcrdv is high while rst_fabric_n is low");
      end
      reset_state();
      txreq_lcrdv <= 1'b0;
      txdat_lcrdv <= 1'b0;
      txrsp_lcrdv <= 1'b0;
      rxreq_flitv <= 1'b0;
      rxrsp_flitv <= 1'b0;
      rxdat_flitv <= 1'b0;
      rxsnp_flitv <= 1'b0;
    end else begin
      bit         sent_comp;
      line_t      comp_line;
      int         pick;

      // Credits granted by the design, none while its GPU side is in reset
      gpu_reset_age = gpu_rst_pin_n ? 0 : gpu_reset_age + 1;
      if (started && gpu_reset_age > 6 && (rxreq_lcrdv || rxrsp_lcrdv || rxdat_lcrdv || rxsnp_lcrdv)) begin
        fail("a receive channel granted a credit while rst_gpu_n is low");
      end
      if (rxreq_lcrdv) credits_given[RXREQ]++;
      if (rxrsp_lcrdv) credits_given[RXRSP]++;
      if (rxdat_lcrdv) credits_given[RXDAT]++;
      if (rxsnp_lcrdv) credits_given[RXSNP]++;
      for (int ch = 0; ch < 4; ch++) begin
        if (credits_given[ch] > rx_buffer_credits(ch)) begin
          fail($sformatf("receive channel %0d holds %0d credits, above the %0d that its buffer allows",
                         ch, credits_given[ch], rx_buffer_credits(ch)));
          credits_given[ch] = rx_buffer_credits(ch);
        end
      end

      // Flits of the design
      if (txreq_flitv) on_txreq(txreq_flit);
      if (txdat_flitv) on_txdat(txdat_flit);
      if (txrsp_flitv) on_txrsp(txrsp_flit);

      agent_step();
      if (verbose && fabric_cycle % 1000 == 0) begin
        note($sformatf("credits held by the bench: rxreq %0d rxrsp %0d rxdat %0d rxsnp %0d; by the design: txreq %0d txdat %0d txrsp %0d",
                       credits_given[RXREQ], credits_given[RXRSP], credits_given[RXDAT], credits_given[RXSNP],
                       credits_held[TXREQ], credits_held[TXDAT], credits_held[TXRSP]));
      end

      // Write acknowledge, in any order once ready
      sent_comp = 1'b0;
      pick      = -1;
      if (credits_given[RXRSP] > 0 && knobs.comp_hold == 0) begin
        foreach (comp_order[i]) begin
          if (pick < 0 && comp_order[i].t_ready <= $realtime && !held_comps.exists(comp_order[i].sector)
              && comp_order[i].txnid != held_txnid) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        FabricWrite write;
        write = comp_order[pick];
        comp_order.delete(pick);
        rxrsp_flitv <= 1'b1;
        rxrsp_flit  <= {4'd1, write.txnid[7:0], write.error ? 2'(knobs.comp_error_resp) : 2'd0};
        credits_given[RXRSP]--;
        write.t_comp = $realtime;
        if (write.deferred) begin
          model.commit_write(write.sector, write.enables, write.data);
        end
        if (verbose) note($sformatf("Comp txnid %h addr %h", write.txnid, addr_of_sector(write.sector)));
        comp_line    = line_of_sector(write.sector);
        last_comp[comp_line] = $realtime;
        writes[write.txnid]  = null;
        outstanding_writes--;
        sent_comp = 1'b1;
      end else if (credits_given[RXRSP] > 0 && stray_comps.size() > 0) begin
        bit [9:0] stray;
        stray = stray_comps.pop_front();
        rxrsp_flitv <= 1'b1;
        rxrsp_flit  <= {4'd1, stray};
        credits_given[RXRSP]--;
        stray_comps_sent++;
        if (verbose) note($sformatf("stray Comp txnid %h resp %0d", stray[9:2], stray[1:0]));
      end else begin
        rxrsp_flitv <= 1'b0;
      end

      // Read data
      pick = -1;
      if (credits_given[RXDAT] > 0) begin
        for (int i = 0; i < 32; i++) begin
          if (pick < 0 && reads[i] != null && reads[i].t_ready <= $realtime && !held_reads.exists(reads[i].sector)) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        if (reads[pick].error) begin
          read_errors++;
          last_read_error_ns = $realtime;
        end
        rxdat_flitv <= 1'b1;
        rxdat_flit  <= {reads[pick].txnid[7:0], reads[pick].error ? 2'd2 : 2'd0, reads[pick].data};
        credits_given[RXDAT]--;
        reads[pick] = null;
        outstanding_reads--;
      end else begin
        rxdat_flitv <= 1'b0;
      end

      // Snoops, one of them meeting the acknowledge of its line
      if (sent_comp && random.chance(knobs.snoop_on_comp_percent)) begin
        send_snoop(comp_line, random.chance(50), 1'b0, 0.0);
        snoop_queue[snoop_queue.size() - 1].t_ready = -1.0;
        same_cycle_snoops++;
      end
      pick = -1;
      if (credits_given[RXSNP] > 0 && outstanding_snoops < 200) begin
        foreach (snoop_queue[i]) begin
          if (snoop_queue[i].t_ready < 0.0) begin
            pick = i;
          end else if (pick < 0 && snoop_queue[i].t_ready <= $realtime) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        Snoop snoop;
        snoop = snoop_queue[pick];
        snoop_queue.delete(pick);
        while (snoops[next_snoop_txnid] != null) begin
          next_snoop_txnid = (next_snoop_txnid + 1) % 256;
        end
        snoop.txnid  = next_snoop_txnid;
        snoop.t_sent = $realtime;
        snoops[snoop.txnid] = snoop;
        next_snoop_txnid = (next_snoop_txnid + 1) % 256;
        outstanding_snoops++;
        rxsnp_flitv <= 1'b1;
        rxsnp_flit  <= {snoop.invalidating ? 4'd1 : 4'd2, snoop.txnid[7:0], snoop.line, 7'b0};
        credits_given[RXSNP]--;
      end else begin
        rxsnp_flitv <= 1'b0;
      end

      // Configuration packets
      if (credits_given[RXREQ] > 0 && config_queue.size() > 0) begin
        rxreq_flitv <= 1'b1;
        rxreq_flit  <= {4'd8, config_txnid[7:0], config_queue.pop_front()};
        config_txnid = (config_txnid + 1) % 256;
        credits_given[RXREQ]--;
      end else begin
        rxreq_flitv <= 1'b0;
      end

      // Credits granted to the design, the first after reset at once
      for (int ch = 0; ch < 3; ch++) begin
        while (credits_held[ch] + credit_count[ch] < knobs.credits[ch]) begin
          free_credit(ch, $realtime);
        end
      end
      txreq_lcrdv <= grant(TXREQ);
      txdat_lcrdv <= grant(TXDAT);
      txrsp_lcrdv <= grant(TXRSP);
    end
  end

  function automatic bit grant(int channel);
    if (credit_count[channel] > 0 && credit_time[channel][credit_head[channel]] <= $realtime
        && credits_held[channel] < knobs.credits[channel]) begin
      credit_head[channel] = (credit_head[channel] + 1) % (MAX_CREDITS + 1);
      credit_count[channel]--;
      credits_held[channel]++;
      if (verbose) note($sformatf("credit granted on transmit channel %0d, the design now holds %0d", channel, credits_held[channel]));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // End-of-test checks
  // ===========================================================================

  function automatic bit idle();
    return outstanding_writes == 0 && outstanding_reads == 0 && outstanding_snoops == 0
           && snoop_queue.size() == 0 && config_queue.size() == 0 && data_order.size() == 0;
  endfunction

  function automatic void final_checks();
    foreach (unproven[i]) begin
      fail($sformatf("snoop of line %h at %0.3f ns answered write in flight with no write to that line",
                     {unproven[i], 7'b0}, unproven_time[i]));
    end
    unproven.delete();
    unproven_time.delete();
  endfunction

  function automatic bit read_outstanding_to_sector(sector_t sector);
    for (int i = 0; i < 32; i++) begin
      if (reads[i] != null && reads[i].sector == sector) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit write_txnid_outstanding(int txnid);
    return writes[txnid] != null;
  endfunction

  function automatic int writes_waiting_for_data();
    return data_order.size();
  endfunction

  function automatic real oldest_snoop();
    real oldest;
    oldest = FOREVER_NS;
    for (int i = 0; i < 256; i++) begin
      if (snoops[i] != null && snoops[i].t_sent < oldest) begin
        oldest = snoops[i].t_sent;
      end
    end
    return oldest;
  endfunction

endmodule
