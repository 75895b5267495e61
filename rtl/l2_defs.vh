// =============================================================================
// l2_defs.vh : shared field widths and encodings
// =============================================================================
// Included inside module bodies. Needs NUM_SLICES in scope (4 or 8).

// Address fields
localparam ADDR_W      = 40;
localparam SLICE_W     = (NUM_SLICES == 4) ? 2 : 3;
localparam SET_W       = 6;
localparam SECTOR_W    = 2;
localparam SET_LSB     = 7 + SLICE_W;
localparam TAG_LSB     = SET_LSB + SET_W;
localparam TAG_W       = ADDR_W - TAG_LSB;
localparam SADDR_W     = TAG_W + SET_W + SECTOR_W;

// Data
localparam DATA_W      = 256;
localparam MASK_W      = 32;
localparam ID_W        = 6;
localparam CLIENT_W    = 2;
localparam NUM_CLIENTS = 4;

// Client request operations
localparam [1:0] OP_LOAD    = 2'd0;
localparam [1:0] OP_STORE   = 2'd1;
localparam [1:0] OP_RELEASE = 2'd2;

// Memory channel entry types
localparam [1:0] MEM_READ   = 2'd0;
localparam [1:0] MEM_WRITE  = 2'd1;
localparam [1:0] MEM_MARKER = 2'd2;

// Write tags and marker sources
localparam       WTAG_W     = 7;
localparam [2:0] SRC_DRAIN  = 3'd4;

// Fill channel entry types
localparam       FILL_DATA  = 1'b0;
localparam       FILL_INV   = 1'b1;

// Scan chains
localparam SLICE_CHAINS  = 8;
localparam GPU_CHAINS    = 4;
localparam FABRIC_CHAINS = 2;

// Fabric flit widths
localparam TXREQ_W = 52;
localparam TXDAT_W = 297;
localparam TXRSP_W = 14;
localparam RXREQ_W = 20;
localparam RXRSP_W = 14;
localparam RXDAT_W = 266;
localparam RXSNP_W = 52;

// Fabric opcodes
localparam [3:0] REQ_READ_NO_SNP        = 4'h1;
localparam [3:0] REQ_WRITE_NO_SNP_PTL   = 4'h2;
localparam [3:0] REQ_WRITE_NO_SNP_FULL  = 4'h3;
localparam [3:0] RXREQ_CONFIG           = 4'h8;
localparam [3:0] RSP_COMP               = 4'h1;
localparam [3:0] SNP_INVALID            = 4'h1;
localparam [3:0] SNP_SHARED             = 4'h2;
localparam [3:0] SNPRSP                 = 4'h2;
localparam [1:0] SNPRSP_NO_COPY         = 2'd0;
localparam [1:0] SNPRSP_IN_FLIGHT       = 2'd1;
