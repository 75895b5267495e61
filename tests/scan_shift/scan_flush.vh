// =============================================================================
// scan_flush.vh : chain description reader, shift and compare
// =============================================================================
// Included in a testbench that declares CHAINS, the flat vectors scan_in_flat
// and scan_out_flat, scan_en, scan_mode, and the functions port_offset
// (first flat index of a scan port, or -1) and port_clock (clock that a
// scan port's chains must use).

// Shifts beyond the longest chain
localparam MARGIN        = 64;
localparam MAX_ISOLATION = 64;

// Chains by flat scan output index
integer         chain_length [0:CHAINS-1];
integer         chain_invert [0:CHAINS-1];
integer         chain_source [0:CHAINS-1];
integer         chain_clamps [0:CHAINS-1];
integer         chain_errors [0:CHAINS-1];
integer         chain_bit    [0:CHAINS-1];
reg [8*64-1:0]  chain_port   [0:CHAINS-1];
integer         input_used   [0:CHAINS-1];

// Isolation flops on the chains
integer         isolation_count;
integer         isolation_chain    [0:MAX_ISOLATION-1];
integer         isolation_position [0:MAX_ISOLATION-1];
integer         isolation_invert   [0:MAX_ISOLATION-1];
integer         isolation_ones     [0:MAX_ISOLATION-1];
integer         isolation_zeros    [0:MAX_ISOLATION-1];
reg [8*256-1:0] isolation_name     [0:MAX_ISOLATION-1];

integer         longest;
integer         flops;
integer         failures;

// -----------------------------------------------------------------------------
// Pattern
// -----------------------------------------------------------------------------

// A walking one, then a walking zero, then a hashed sequence that repeats
// at no shift of interest, so that a chain one flop short or long fails.
function pattern_bit;
    input integer chain;
    input integer cycle;
    reg [31:0] hash;
    begin
        if (cycle < 0) begin
            pattern_bit = 1'bx;
        end else if (cycle < 8) begin
            pattern_bit = (cycle == chain % 8);
        end else if (cycle < 16) begin
            pattern_bit = (cycle - 8 != chain % 8);
        end else begin
            hash = cycle * 32'h9e3779b1;
            hash = hash ^ (chain * 32'h85ebca77);
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2c1b3c6d;
            hash = hash ^ (hash >> 12);
            pattern_bit = hash[0];
        end
    end
endfunction

// -----------------------------------------------------------------------------
// Description
// -----------------------------------------------------------------------------

task read_description;
    reg [8*1024-1:0] path;
    reg [8*1024-1:0] line;
    reg [8*64-1:0]   kind;
    reg [8*64-1:0]   in_port;
    reg [8*64-1:0]   out_port;
    reg [8*64-1:0]   clock;
    reg [8*256-1:0]  name;
    integer          file;
    integer          fields;
    integer          in_bit;
    integer          out_bit;
    integer          length;
    integer          invert;
    integer          clamps;
    integer          position;
    integer          source;
    integer          target;
    integer          index;
    begin
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "SCAN SHIFT FAIL: cannot read %0s", path);
        end

        for (index = 0; index < CHAINS; index = index + 1) begin
            chain_length[index] = 0;
            chain_source[index] = -1;
            chain_errors[index] = 0;
            input_used[index]   = 0;
        end
        isolation_count = 0;

        while (!$feof(file)) begin
            line = 0;
            fields = $fgets(line, file);
            kind = 0;
            fields = $sscanf(line, "%s", kind);
            if (fields <= 0 || kind == "#") begin
                // Comment or blank line
            end else if (kind == "chain") begin
                fields = $sscanf(line, "%s %s %d %s %d %s %d %d %d", kind, in_port, in_bit, out_port, out_bit, clock, length, invert, clamps);
                source = port_offset(in_port) + in_bit;
                target = port_offset(out_port) + out_bit;
                if (fields != 9 || port_offset(in_port) < 0 || port_offset(out_port) < 0) begin
                    $fatal(1, "SCAN SHIFT FAIL: unparsed line: %0s", line);
                end
                if (clock != port_clock(out_port)) begin
                    $fatal(1, "SCAN SHIFT FAIL: chain at %0s[%0d] runs on %0s", out_port, out_bit, clock);
                end
                if (chain_source[target] >= 0 || input_used[source]) begin
                    $fatal(1, "SCAN SHIFT FAIL: a scan port has two chains: %0s", line);
                end
                if (length <= 0) begin
                    $fatal(1, "SCAN SHIFT FAIL: chain without flops: %0s", line);
                end
                chain_length[target] = length;
                chain_invert[target] = invert;
                chain_clamps[target] = clamps;
                chain_source[target] = source;
                chain_port[target]   = out_port;
                chain_bit[target]    = out_bit;
                input_used[source]   = 1;
            end else if (kind == "isolation") begin
                fields = $sscanf(line, "%s %s %d %d %d %s", kind, in_port, in_bit, position, invert, name);
                if (fields != 6 || port_offset(in_port) < 0 || isolation_count == MAX_ISOLATION) begin
                    $fatal(1, "SCAN SHIFT FAIL: unparsed line: %0s", line);
                end
                isolation_chain[isolation_count]    = port_offset(in_port) + in_bit;
                isolation_position[isolation_count] = position;
                isolation_invert[isolation_count]   = invert;
                isolation_name[isolation_count]     = name;
                isolation_ones[isolation_count]     = 0;
                isolation_zeros[isolation_count]    = 0;
                isolation_count = isolation_count + 1;
            end else begin
                $fatal(1, "SCAN SHIFT FAIL: unparsed line: %0s", line);
            end
        end
        $fclose(file);

        longest = 0;
        flops   = 0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            if (chain_source[index] < 0) begin
                $fatal(1, "SCAN SHIFT FAIL: scan output %0d of the flat vector has no chain in %0s", index, path);
            end
            if (chain_length[index] > longest) begin
                longest = chain_length[index];
            end
            flops = flops + chain_length[index];
        end
    end
endtask

// -----------------------------------------------------------------------------
// Shift and compare
// -----------------------------------------------------------------------------

// Inputs change and outputs are sampled at 10 ns steps, midway between the
// rising edges of the two clocks. A bit driven in step k is at the output of
// a chain of L flops in step k + L.
task flush_chains;
    integer cycle;
    integer index;
    integer entry;
    integer compared;
    reg     expected;
    reg     state;
    begin
        for (cycle = 0; cycle < longest + MARGIN; cycle = cycle + 1) begin
            compared = 0;
            for (index = 0; index < CHAINS; index = index + 1) begin
                if (cycle >= chain_length[index]) begin
                    expected = pattern_bit(chain_source[index], cycle - chain_length[index]) ^ chain_invert[index][0];
                    if (scan_out_flat[index] !== expected) begin
                        chain_errors[index] = chain_errors[index] + 1;
                        if (chain_errors[index] <= 3) begin
                            $display("SCAN SHIFT: %0s[%0d] in shift %0d is %b, expected %b",
                                     chain_port[index], chain_bit[index], cycle, scan_out_flat[index], expected);
                        end
                    end
                    if (chain_clamps[index] > 0) begin
                        compared = 1;
                    end
                end
            end

            // Clamped chains were checked while these flops held each value
            if (compared) begin
                for (entry = 0; entry < isolation_count; entry = entry + 1) begin
                    state = pattern_bit(isolation_chain[entry], cycle - isolation_position[entry]) ^ isolation_invert[entry][0];
                    if (state === 1'b1) begin
                        isolation_ones[entry] = isolation_ones[entry] + 1;
                    end else if (state === 1'b0) begin
                        isolation_zeros[entry] = isolation_zeros[entry] + 1;
                    end
                end
            end

            for (index = 0; index < CHAINS; index = index + 1) begin
                scan_in_flat[index] = pattern_bit(index, cycle);
            end
            #10;
        end
    end
endtask

task report;
    integer index;
    integer entry;
    begin
        failures = 0;
        for (index = 0; index < CHAINS; index = index + 1) begin
            if (chain_errors[index] != 0) begin
                $display("SCAN SHIFT: %0s[%0d] (%0d flops) had %0d wrong bits",
                         chain_port[index], chain_bit[index], chain_length[index], chain_errors[index]);
                failures = failures + 1;
            end
        end
        for (entry = 0; entry < isolation_count; entry = entry + 1) begin
            $display("SCAN SHIFT: isolation flop %0s held 1 in %0d and 0 in %0d checked shifts",
                     isolation_name[entry], isolation_ones[entry], isolation_zeros[entry]);
            if (isolation_ones[entry] == 0 || isolation_zeros[entry] == 0) begin
                failures = failures + 1;
            end
        end
        if (failures != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains or isolation flops failed", failures, CHAINS + isolation_count);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, longest %0d; %0d isolation flops held both values",
                     CHAINS, flops, longest, isolation_count);
        end
    end
endtask
