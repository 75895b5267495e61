// =============================================================================
// l2_client_driver.sv : one client port, driver and response monitor
// =============================================================================

module l2_client_driver #(
  parameter int CLIENT = 0
) (
  input  logic         clk,
  input  logic         rst_pin_n,
  input  logic         fabric_rst_pin_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [1:0]   req_op,
  output logic [39:0]  req_addr,
  output logic [255:0] req_wdata,
  output logic [31:0]  req_wmask,
  output logic         req_policy,
  output logic [5:0]   req_id,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [255:0] rsp_rdata,
  input  logic [5:0]   rsp_id,
  input  logic [1:0]   rsp_op,
  input  logic         rsp_error
);

  import l2_tb_pkg::*;
  import l2_ref_model_pkg::*;

  Random      random;
  Request     current;
  Request     by_id[64][$];
  int         gap_left;
  int         next_id;
  int         fabric_reset_age;
  int         release_write_errors;
  int         release_fabric_resets;
  logic       last_rsp_valid;
  logic       last_rsp_ready;
  logic [5:0] last_rsp_id;
  logic [255:0] last_rsp_rdata;
  logic [1:0] last_rsp_op;
  logic       last_rsp_error;

  initial begin
    random           = new(64'h1000 + 64'(CLIENT));
    current          = null;
    gap_left         = 0;
    next_id          = 0;
    fabric_reset_age = 1000;
    release_write_errors = 0;
    release_fabric_resets = 0;
    last_rsp_valid   = 1'b0;
    last_rsp_ready   = 1'b0;
    last_rsp_id      = '0;
    last_rsp_rdata   = '0;
    last_rsp_op      = '0;
    last_rsp_error   = 1'b0;
    for (int i = 0; i < 64; i++) begin
      by_id[i].delete();
    end
    req_valid  = 1'b0;
    req_op     = '0;
    req_addr   = '0;
    req_wdata  = '0;
    req_wmask  = '0;
    req_policy = 1'b0;
    req_id     = '0;
    rsp_ready  = 1'b0;
  end

  function automatic int free_id();
    for (int i = 0; i < 64; i++) begin
      int id;
      id = (next_id + i) % 64;
      if (by_id[id].size() == 0) begin
        next_id = (id + 1) % 64;
        return id;
      end
    end
    return -1;
  endfunction

  // Loads and releases lost to a reset of the GPU domain never answer
  function automatic void forget_outstanding();
    for (int i = 0; i < 64; i++) begin
      by_id[i].delete();
    end
    clients[CLIENT].outstanding.delete();
  endfunction

  function automatic void retire(Request request);
    foreach (clients[CLIENT].outstanding[i]) begin
      if (clients[CLIENT].outstanding[i] == request) begin
        clients[CLIENT].outstanding.delete(i);
        break;
      end
    end
  endfunction

  // ===========================================================================
  // Response check
  // ===========================================================================

  // A test may give several unanswered loads one req_id. The response then
  // goes to the oldest of them whose op and data it fits, because rsp_id
  // alone cannot tell them apart.
  function automatic int answered_index();
    string message;
    if (by_id[rsp_id].size() < 2) begin
      return 0;
    end
    for (int i = 0; i < by_id[rsp_id].size(); i++) begin
      Request candidate;
      candidate = by_id[rsp_id][i];
      if (int'(rsp_op) == candidate.op
          && (candidate.op != OP_LOAD || rsp_error
              || model.check_load(CLIENT, sector_of(candidate.addr), rsp_rdata, candidate.t_accept, $realtime,
                                  candidate.epoch, message))) begin
        return i;
      end
    end
    return 0;
  endfunction

  task automatic take_response();
    Request request;
    string  message;
    bit     error_allowed;
    int     cycles;
    int     index;
    if (by_id[rsp_id].size() == 0) begin
      fail($sformatf("client %0d response with id %0d that no request holds", CLIENT, rsp_id));
      return;
    end
    index   = answered_index();
    request = by_id[rsp_id][index];
    if (int'(rsp_op) != request.op) begin
      fail($sformatf("client %0d response id %0d has op %0d, the request had op %0d", CLIENT, rsp_id, rsp_op, request.op));
    end
    cycles          = int'((gpu_cycle - request.cycle_accept));
    request.latency = cycles;
    error_allowed   = fabric_resets != request.fabric_resets || request.t_accept < fabric_reset_end_ns + 100.0;
    clients[CLIENT].responses++;
    if (verbose) note($sformatf("client %0d response op %0d id %0d error %0d data %h", CLIENT, rsp_op, rsp_id, rsp_error, rsp_rdata));
    case (request.op)
      OP_LOAD: begin
        clients[CLIENT].last_latency = cycles;
        if (cycles > clients[CLIENT].max_latency) begin
          clients[CLIENT].max_latency = cycles;
        end
        if (read_errors != request.read_errors || last_read_error_ns > request.t_accept - 100.0) begin
          error_allowed = 1'b1;
        end

        // A fill read that waited for a write of its sector fails with it
        if (write_errors != request.write_errors || last_write_error_ns > request.t_accept - 200.0) begin
          error_allowed = 1'b1;
        end
        if (rsp_error && !error_allowed) begin
          fail($sformatf("client %0d load of %h answered with error", CLIENT, request.addr));
        end else if (!rsp_error && $isunknown(rsp_rdata)) begin
          fail($sformatf("client %0d load of %h returned unknown data", CLIENT, request.addr));
        end else if (!rsp_error) begin
          if (!model.check_load(CLIENT, sector_of(request.addr), rsp_rdata, request.t_accept, $realtime, request.epoch, message)) begin
            fail(message);
          end
        end
      end
      OP_RELEASE: begin
        if (write_errors != request.write_errors || last_write_error_ns > request.t_accept - 200.0) begin
          error_allowed = 1'b1;
        end

        // A write failed by a Comp error or by a fabric reset is charged to
        // every client, and to the release after the one in progress when
        // its marker has already passed.
        if (write_errors != release_write_errors || fabric_resets != release_fabric_resets) begin
          error_allowed = 1'b1;
        end
        release_write_errors  = request.write_errors;
        release_fabric_resets = request.fabric_resets;
        if (rsp_error && !error_allowed) begin
          fail($sformatf("client %0d release id %0d answered with error", CLIENT, rsp_id));
        end else if (!rsp_error) begin
          if (!model.release_done(CLIENT, request.t_accept, $realtime, request.epoch, message)) begin
            fail(message);
          end
        end
      end
      default: begin
        if (!rsp_error) begin
          fail($sformatf("client %0d reserved op answered without error", CLIENT));
        end
      end
    endcase
    request.done       = 1'b1;
    request.error      = rsp_error;
    request.t_response = $realtime;
    request.rdata      = rsp_rdata;
    by_id[rsp_id].delete(index);
    retire(request);
  endtask

  // ===========================================================================
  // Port
  // ===========================================================================

  always @(posedge clk) begin
    if (started && ($isunknown(req_ready) || $isunknown(rsp_valid) || (rsp_valid === 1'b1 && $isunknown({rsp_id, rsp_op, rsp_error})))) begin
      fail($sformatf("client %0d handshake output unknown", CLIENT));
    end
    if (!rst_pin_n) begin
      if (req_ready) begin
        fail($sformatf("client %0d req_ready high while rst_gpu_n is low", CLIENT));
      end
      if (rsp_valid) begin
        fail($sformatf("client %0d rsp_valid high while rst_gpu_n is low", CLIENT));
      end
      forget_outstanding();
    end else begin

      // Acceptance
      if (req_valid && req_ready && current != null) begin
        if (slices_off) begin
          fail($sformatf("client %0d request accepted while the slices are off", CLIENT));
        end
        if ($realtime - power_up_ns < 112.0 * gpu_period_ns) begin
          fail($sformatf("client %0d request accepted %0.1f ns after pm_off_req fell, before the slices can be up",
                         CLIENT, $realtime - power_up_ns));
        end
        if (fabric_reset_age > 6 && !fabric_rst_pin_n) begin
          fail($sformatf("client %0d request accepted while the fabric domain is in reset", CLIENT));
        end
        current.accepted      = 1'b1;
        current.t_accept      = $realtime;
        current.cycle_accept  = gpu_cycle;
        current.epoch         = epoch;
        current.fabric_resets = fabric_resets;
        current.read_errors   = read_errors;
        current.write_errors  = write_errors;
        clients[CLIENT].accepted++;
        if (verbose) note($sformatf("client %0d accepts op %0d id %0d addr %h mask %h data %h", CLIENT, current.op, current.id,
                       current.addr, current.mask, current.data));
        if (current.op == OP_LOAD || current.op == OP_STORE) begin
          clients[CLIENT].accepted_bytes += SECTOR_BYTES;
        end
        if (current.op == OP_STORE) begin
          model.store_accepted(CLIENT, sector_of(current.addr), current.mask, current.data, $realtime, epoch);
          if (current.owner_entry) begin
            enter_as_owner(current);
          end
          current.done = 1'b1;
        end else begin
          by_id[current.id].push_back(current);
          clients[CLIENT].outstanding.push_back(current);
        end
        current = null;
      end

      // Response
      if (last_rsp_valid && !last_rsp_ready) begin
        if (!rsp_valid || rsp_id != last_rsp_id || rsp_rdata != last_rsp_rdata || rsp_op != last_rsp_op
            || rsp_error != last_rsp_error) begin
          fail($sformatf("client %0d response changed or dropped before it was taken", CLIENT));
        end
      end
      if (rsp_valid && rsp_ready) begin
        take_response();
      end
    end

    if (!fabric_rst_pin_n) begin
      fabric_reset_age = (fabric_reset_age < 1000) ? fabric_reset_age + 1 : fabric_reset_age;
    end else begin
      fabric_reset_age = 0;
    end
    last_rsp_valid = rst_pin_n ? rsp_valid : 1'b0;
    last_rsp_ready = rsp_ready;
    last_rsp_id    = rsp_id;
    last_rsp_rdata = rsp_rdata;
    last_rsp_op    = rsp_op;
    last_rsp_error = rsp_error;

    // Next request
    if (current == null) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (clients[CLIENT].queue.size() > 0) begin
        Request head;
        int     id;
        head = clients[CLIENT].queue[0];
        if (head.gap > 0) begin
          gap_left = head.gap - 1;
          head.gap = 0;
        end else begin
          id = head.id_given ? head.id : free_id();
          if (id >= 0) begin
            current    = clients[CLIENT].queue.pop_front();
            current.id = id;
          end
        end
      end
    end
    if (current != null) begin
      req_valid  <= 1'b1;
      req_op     <= current.op[1:0];
      req_addr   <= current.addr | 40'(random.next() % 32);
      req_wdata  <= current.data;
      req_wmask  <= current.mask;
      req_policy <= current.policy;
      req_id     <= current.id[5:0];
    end else begin
      req_valid  <= 1'b0;
      req_op     <= 2'(random.next());
      req_addr   <= {random.next(), random.next()};
      req_wdata  <= random.data256();
      req_wmask  <= random.next();
      req_policy <= random.next() % 2;
      req_id     <= 6'(random.next());
    end
    clients[CLIENT].presenting = current;
    rsp_ready <= random.chance(clients[CLIENT].rsp_ready_percent);
  end

endmodule
