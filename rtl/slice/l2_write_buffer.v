// =============================================================================
// l2_write_buffer.v : 64-entry sectored write-combining buffer
// =============================================================================

module l2_write_buffer #(
    parameter ADDRESS_BITS = 32
) (
    input                         clk,
    input                         rst_n,

    // Address match
    input      [ADDRESS_BITS-1:0] match_address,
    input                         exclude_drain,
    input                         close_enable,
    input      [63:0]             close_vector,
    output     [63:0]             live_match,
    output                        open_hit,
    output     [5:0]              open_index,

    // Merge or allocate
    input                         write_enable,
    input                         write_allocate,
    input      [5:0]              write_index,
    input      [255:0]            write_data,
    input      [31:0]             write_byte_mask,
    input      [ADDRESS_BITS-1:0] write_address,
    input      [1:0]              write_client,

    // Drain issue
    output                        drain_pending,
    output     [5:0]              drain_index,
    output     [ADDRESS_BITS-1:0] drain_address,
    input                         drain_take,

    // Drain read
    input                         read_enable,
    input      [5:0]              read_index,
    output     [255:0]            read_data,
    output     [31:0]             read_byte_mask,
    output     [31:0]             read_parity,
    output reg [3:0]              read_clients,

    // Write acknowledge
    input                         ack_valid,
    input      [6:0]              ack_tag,
    output     [ADDRESS_BITS-1:0] ack_address,

    // Status
    output reg [6:0]              allocate_pointer,
    output reg [6:0]              drain_pointer,
    output     [2:0]              free_ahead,
    output                        over_threshold,
    output                        empty
);

    localparam [6:0] DRAIN_THRESHOLD = 7'd48;

    reg  [ADDRESS_BITS-1:0] address [0:63];
    reg  [3:0]              clients [0:63];
    reg  [63:0]             live;
    reg  [63:0]             open;
    reg  [6:0]              live_count;

    wire [5:0]              allocate_index;
    wire [5:0]              ram_write_index;
    wire [63:0]             open_match;
    wire [63:0]             drain_select;
    wire [63:0]             free_select;
    wire [63:0]             read_select;
    wire                    free_entry;
    wire                    allocate;
    wire [255:0]            bit_mask;
    wire [31:0]             byte_parity;
    wire [63:0]             ram_mask_data;
    wire [63:0]             ram_mask_write;
    wire [63:0]             ram_mask_read;

    assign allocate_index  = allocate_pointer[5:0];
    assign ram_write_index = write_allocate ? allocate_index : write_index;
    assign allocate        = write_enable & write_allocate;
    assign free_entry      = ack_valid & ack_tag[6];
    assign drain_index     = drain_pointer[5:0];
    assign drain_pending   = (allocate_pointer != drain_pointer);
    assign drain_address   = address[drain_index];
    assign ack_address     = address[ack_tag[5:0]];

    // Address match
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            assign drain_select[entry] = (drain_index == entry);
            assign free_select[entry]  = free_entry & (ack_tag[5:0] == entry);
            assign read_select[entry]  = read_enable & (read_index == entry);
            assign live_match[entry]   = live[entry] & (address[entry] == match_address);
            assign open_match[entry]   = live_match[entry] & open[entry] & ~(exclude_drain & drain_select[entry]) & ~(close_enable & close_vector[entry]);
        end
    endgenerate

    // At most one open entry holds a sector, so an OR encoder suffices.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_encode
            wire [63:0] position;
            genvar slot;
            for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
                assign position[slot] = ((slot >> bit_index) & 1) == 1;
            end
            assign open_index[bit_index] = |(open_match & position);
        end
    endgenerate

    assign open_hit = |open_match;

    // Entry flags
    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            live <= 64'd0;
            open <= 64'd0;
        end else begin
            for (index = 0; index < 64; index = index + 1) begin
                if (allocate & (allocate_index == index[5:0])) begin
                    live[index] <= 1'b1;
                    open[index] <= 1'b1;
                end else begin
                    if (free_select[index]) begin
                        live[index] <= 1'b0;
                    end
                    if ((close_enable & close_vector[index]) | read_select[index]) begin
                        open[index] <= 1'b0;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (allocate) begin
            address[allocate_index] <= write_address;
        end
    end

    // Clients with a store in each entry, read with the entry's data
    always @(posedge clk) begin
        if (write_enable) begin
            clients[ram_write_index] <= ((write_allocate | (&write_byte_mask)) ? 4'd0 : clients[ram_write_index]) | (4'd1 << write_client);
        end
        if (read_enable) begin
            read_clients <= clients[read_index];
        end
    end

    // Pointers and occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            allocate_pointer <= 7'd0;
            drain_pointer    <= 7'd0;
            live_count       <= 7'd0;
        end else begin
            if (allocate) begin
                allocate_pointer <= allocate_pointer + 7'd1;
            end
            if (drain_take) begin
                drain_pointer <= drain_pointer + 7'd1;
            end
            live_count <= live_count + {6'd0, allocate} - {6'd0, free_entry};
        end
    end

    assign free_ahead[0]  = ~live[allocate_index];
    assign free_ahead[1]  = ~live[allocate_index + 6'd1];
    assign free_ahead[2]  = ~live[allocate_index + 6'd2];
    assign over_threshold = (live_count > DRAIN_THRESHOLD);
    assign empty          = (live_count == 7'd0);

    // Byte parity and bit masks
    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : g_byte
            assign byte_parity[byte_index]          = ^write_data[8*byte_index +: 8];
            assign bit_mask[8*byte_index +: 8]      = {8{write_byte_mask[byte_index]}};
        end
    endgenerate

    // A new entry rewrites its whole mask field.
    assign ram_mask_data  = {byte_parity, write_byte_mask};
    assign ram_mask_write = {write_byte_mask, write_allocate ? 32'hffffffff : write_byte_mask};

    // Data and mask memories
    genvar ram;
    generate
        for (ram = 0; ram < 4; ram = ram + 1) begin : g_data
            l2_wcb_ram u_data_ram (
                .clk           (clk),
                .read_enable   (read_enable),
                .read_address  (read_index),
                .read_data     (read_data[64*ram +: 64]),
                .write_enable  (write_enable),
                .write_address (ram_write_index),
                .write_data    (write_data[64*ram +: 64]),
                .write_mask    (bit_mask[64*ram +: 64])
            );
        end
    endgenerate

    l2_wcb_ram u_mask_ram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_index),
        .read_data     (ram_mask_read),
        .write_enable  (write_enable),
        .write_address (ram_write_index),
        .write_data    (ram_mask_data),
        .write_mask    (ram_mask_write)
    );

    assign read_byte_mask = ram_mask_read[31:0];
    assign read_parity    = ram_mask_read[63:32];

endmodule
