// =============================================================================
// l2_ref_model.sv : memory as clients and the fabric see it
// =============================================================================

package l2_ref_model_pkg;

  import l2_tb_pkg::*;

  localparam int WRITER_INITIAL = 5;

  // Versions of one sector: the first content, client stores and agent
  // writes, kept as columns for speed
  class SectorState;
    int         writer[$];
    bit [31:0]  mask[$];
    bit [255:0] data[$];
    real        t_accept[$];
    real        t_done[$];
    int         epoch[$];
    bit [255:0] fabric;
    int         floor_index[SECTOR_BYTES];
    bit [255:0] generated;

    function new(sector_t sector);
      fabric    = initial_data(sector);
      generated = fabric;
      add(WRITER_INITIAL, '1, fabric, 0.0, -1);
      t_done[0] = 0.0;
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        floor_index[b] = 0;
      end
    endfunction

    function void add(int writer_value, bit [31:0] mask_value, bit [255:0] data_value, real t, int epoch_value);
      writer.push_back(writer_value);
      mask.push_back(mask_value);
      data.push_back(data_value);
      t_accept.push_back(t);
      t_done.push_back(FOREVER_NS);
      epoch.push_back(epoch_value);
    endfunction

    function int size();
      return writer.size();
    endfunction

    // Per byte, the last version accepted before t
    function void last_before(real t, output int found[SECTOR_BYTES]);
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        found[b] = 0;
      end
      for (int v = 1; v < writer.size(); v++) begin
        if (t_accept[v] < t) begin
          for (int b = 0; b < SECTOR_BYTES; b++) begin
            if (mask[v][b]) begin
              found[b] = v;
            end
          end
        end
      end
    endfunction

    // Per byte, the last version whose invalidating snoop was answered before t
    function void last_done_before(real t, output int found[SECTOR_BYTES]);
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        found[b] = 0;
      end
      for (int v = 1; v < writer.size(); v++) begin
        if (t_done[v] < t) begin
          for (int b = 0; b < SECTOR_BYTES; b++) begin
            if (mask[v][b]) begin
              found[b] = v;
            end
          end
        end
      end
    endfunction

    // Per byte, the values of the versions from first to last
    function void values_between(int first[SECTOR_BYTES], int last[SECTOR_BYTES], output bit [255:0] allowed[SECTOR_BYTES]);
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        allowed[b] = '0;
      end
      for (int v = 0; v < writer.size(); v++) begin
        for (int b = 0; b < SECTOR_BYTES; b++) begin
          if (mask[v][b] && v >= first[b] && v <= last[b]) begin
            allowed[b][data[v][8*b +: 8]] = 1'b1;
          end
        end
      end
    endfunction
  endclass

  // Releases of one client that returned without error
  class ReleaseLog;
    real t_accept[$];
    real t_done[$];
    int  epoch[$];
  endclass

  // ===========================================================================
  // Reference model
  // ===========================================================================

  class l2_ref_model;
    SectorState sectors[sector_t];
    ReleaseLog  releases[NUM_CLIENTS];
    bit         unchecked[bit [36:0]];
    longint     loads_checked;
    longint     bytes_checked;
    longint     releases_checked;
    longint     fabric_writes;

    function new();
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        releases[c] = new();
      end
      loads_checked    = 0;
      bytes_checked    = 0;
      releases_checked = 0;
      fabric_writes    = 0;
    endfunction

    function SectorState get(sector_t sector);
      if (!sectors.exists(sector)) begin
        sectors[sector] = new(sector);
      end
      return sectors[sector];
    endfunction

    // Store data for a new request: every byte differs from its last value
    function bit [255:0] fresh_data(sector_t sector, bit [31:0] mask, Random random);
      SectorState state;
      bit [255:0] data;
      bit [7:0]   value;
      state = get(sector);
      data  = random.data256();
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        if (mask[b]) begin
          value = data[8*b +: 8];
          if (value == state.generated[8*b +: 8]) begin
            value = value + 8'd1;
          end
          data[8*b +: 8] = value;
          state.generated[8*b +: 8] = value;
        end
      end
      return data;
    endfunction

    // =========================================================================
    // Events
    // =========================================================================

    function void store_accepted(int client, sector_t sector, bit [31:0] mask, bit [255:0] data, real t, int epoch_value);
      SectorState state;
      state = get(sector);
      state.add(client, mask, data, t, epoch_value);
      unchecked[{client[1:0], sector}] = 1'b1;
    endfunction

    function void agent_write(sector_t sector, bit [31:0] mask, bit [255:0] data, real t);
      SectorState state;
      state = get(sector);
      state.add(OWNER_AGENT, mask, data, t, -1);
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        if (mask[b]) begin
          state.fabric[8*b +: 8] = data[8*b +: 8];
        end
      end
    endfunction

    // An invalidating snoop sent at t_sent was answered no copy
    function void snoop_done(line_t line, real t_sent, real t);
      SectorState state;
      sector_t    sector;
      for (int i = 0; i < 4; i++) begin
        sector = sector_in_line(line, i);
        if (sectors.exists(sector)) begin
          state = sectors[sector];
          for (int v = 1; v < state.size(); v++) begin
            if (state.writer[v] == OWNER_AGENT && state.t_accept[v] < t_sent && state.t_done[v] > t) begin
              state.t_done[v] = t;
            end
          end
        end
      end
    endfunction

    function bit [255:0] read_fabric(sector_t sector);
      SectorState state;
      state = get(sector);
      return state.fabric;
    endfunction

    // Per byte of the client, the last store that its last clean release
    // returned before t has put in fabric memory. Stores of an earlier epoch
    // than that release's may have been lost, so they set no floor.
    function void release_floor(SectorState state, int client, real t, output int found[SECTOR_BYTES]);
      ReleaseLog log;
      real       floor;
      int        floor_epoch;
      log         = releases[client];
      floor       = -1.0;
      floor_epoch = 0;
      for (int i = 0; i < log.t_done.size(); i++) begin
        if (log.t_done[i] < t && log.t_accept[i] > floor) begin
          floor       = log.t_accept[i];
          floor_epoch = log.epoch[i];
        end
      end
      state.last_before(floor, found);
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        if (found[b] > 0 && state.epoch[found[b]] != floor_epoch) begin
          found[b] = 0;
        end
      end
    endfunction

    // =========================================================================
    // Checks
    // =========================================================================

    // Each byte may return the versions from its lower bound to its upper
    // bound. The owner sees exactly its own last store. Another client sees at
    // least what the owner's last returned release covered. Agent data is
    // seen once its invalidating snoop has been answered.
    function bit check_load(int client, sector_t sector, bit [255:0] data, real t_accept, real t_response,
                            int epoch_value, output string message);
      SectorState state;
      int         before_accept[SECTOR_BYTES];
      int         before_response[SECTOR_BYTES];
      int         done_before[SECTOR_BYTES];
      int         covered[NUM_CLIENTS][SECTOR_BYTES];
      int         first[SECTOR_BYTES];
      int         last[SECTOR_BYTES];
      bit [255:0] allowed[SECTOR_BYTES];
      int         owner;
      state = get(sector);
      loads_checked++;
      state.last_before(t_accept, before_accept);
      state.last_before(t_response, before_response);
      state.last_done_before(t_accept, done_before);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        release_floor(state, c, t_accept, covered[c]);
      end
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        owner = owner_of(sector, b);
        if (owner == client) begin
          last[b]  = before_accept[b];
          first[b] = last[b];
          if (last[b] > 0 && state.epoch[last[b]] != epoch_value) begin
            first[b] = covered[owner][b];
          end
        end else if (owner == OWNER_AGENT) begin
          first[b] = done_before[b];
          last[b]  = before_response[b];
        end else begin
          first[b] = covered[owner][b];
          last[b]  = before_response[b];
        end
      end
      state.values_between(first, last, allowed);
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        bytes_checked++;
        if (!allowed[b][data[8*b +: 8]]) begin
          message = $sformatf("client %0d load of %h byte %0d (owner %0d) returned %h, expected %h (versions %0d to %0d of %0d)",
                              client, addr_of_sector(sector), b, owner_of(sector, b), data[8*b +: 8],
                              state.data[last[b]][8*b +: 8], first[b], last[b], state.size());
          return 1'b0;
        end
      end
      message = "";
      return 1'b1;
    endfunction

    // A write that reached fabric memory
    function bit dut_write(sector_t sector, bit [31:0] enables, bit [255:0] data, output string message);
      if (!check_write(sector, enables, data, message)) begin
        return 1'b0;
      end
      commit_write(sector, enables, data);
      return 1'b1;
    endfunction

    // Every enabled byte comes from a store of its owner since its last release
    function bit check_write(sector_t sector, bit [31:0] enables, bit [255:0] data, output string message);
      SectorState state;
      bit         found;
      int         owner;
      state = get(sector);
      fabric_writes++;
      message = "";
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        if (enables[b]) begin
          owner = owner_of(sector, b);
          if (owner == OWNER_AGENT) begin
            message = $sformatf("write to %h enables byte %0d, which only the outside agent writes", addr_of_sector(sector), b);
            return 1'b0;
          end
          found = 1'b0;
          for (int v = state.floor_index[b]; v < state.size(); v++) begin
            if (state.mask[v][b] && state.writer[v] == owner && state.data[v][8*b +: 8] == data[8*b +: 8]) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            message = $sformatf("write to %h byte %0d carries %h, no store of client %0d since its last release holds it",
                                addr_of_sector(sector), b, data[8*b +: 8], owner);
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function void commit_write(sector_t sector, bit [31:0] enables, bit [255:0] data);
      SectorState state;
      state = get(sector);
      for (int b = 0; b < SECTOR_BYTES; b++) begin
        if (enables[b]) begin
          state.fabric[8*b +: 8] = data[8*b +: 8];
        end
      end
    endfunction

    // A release returned without error: every earlier store of the client is in fabric memory
    function bit release_done(int client, real t_accept, real t_response, int epoch_value, output string message);
      sector_t    covered[$];
      SectorState state;
      int         first[SECTOR_BYTES];
      int         last[SECTOR_BYTES];
      bit [255:0] allowed[SECTOR_BYTES];
      bit [7:0]   value;
      bit         complete;
      releases[client].t_accept.push_back(t_accept);
      releases[client].t_done.push_back(t_response);
      releases[client].epoch.push_back(epoch_value);
      releases_checked++;
      message = "";
      foreach (unchecked[key]) begin
        if (int'(key[36:35]) == client) begin
          covered.push_back(key[34:0]);
        end
      end
      foreach (covered[i]) begin
        state    = get(covered[i]);
        complete = 1'b1;
        state.last_before(t_accept, first);
        state.last_before(t_response, last);
        state.values_between(first, last, allowed);
        for (int b = 0; b < SECTOR_BYTES; b++) begin
          if (owner_of(covered[i], b) == client) begin
            if (last[b] > first[b]) begin
              complete = 1'b0;
            end
            if (first[b] > 0 && state.epoch[first[b]] == epoch_value) begin
              value = state.fabric[8*b +: 8];
              if (!allowed[b][value]) begin
                message = $sformatf("client %0d release returned but fabric memory at %h byte %0d holds %h, expected %h",
                                    client, addr_of_sector(covered[i]), b, value, state.data[first[b]][8*b +: 8]);
                return 1'b0;
              end
              if (first[b] > state.floor_index[b]) begin
                state.floor_index[b] = first[b];
              end
            end
          end
        end
        if (complete) begin
          unchecked.delete({client[1:0], covered[i]});
        end
      end
      return 1'b1;
    endfunction

    // With nothing in flight, fabric memory holds every store of the present epoch
    function bit all_in_fabric(output string message);
      SectorState state;
      int         last[SECTOR_BYTES];
      message = "";
      foreach (sectors[sector]) begin
        state = sectors[sector];
        state.last_before(FOREVER_NS, last);
        for (int b = 0; b < SECTOR_BYTES; b++) begin
          if (last[b] > 0 && state.writer[last[b]] < NUM_CLIENTS && state.epoch[last[b]] == epoch
              && state.fabric[8*b +: 8] != state.data[last[b]][8*b +: 8]) begin
            message = $sformatf("fabric memory at %h byte %0d holds %h, the last store of client %0d wrote %h",
                                addr_of_sector(sector), b, state.fabric[8*b +: 8], state.writer[last[b]],
                                state.data[last[b]][8*b +: 8]);
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction
  endclass

  l2_ref_model model = new();

  // The reference model gives every byte one writer. A store of another
  // client to the same bytes is entered as the owner's, so that its write
  // passes the write check, and the case checks the order of the two.
  function automatic void enter_as_owner(Request store);
    SectorState state;
    sector_t    sector;
    sector = sector_of(store.addr);
    state  = model.get(sector);
    for (int v = state.size() - 1; v > 0; v--) begin
      if (state.data[v] == store.data && state.mask[v] == store.mask) begin
        state.writer[v] = owner_of(sector, 0);
        break;
      end
    end
  endfunction

endpackage
