// Slice-wide sizes, included inside module bodies
localparam IFT_ENTRIES = 12;
localparam LANE_CREDITS = 6;
localparam REQ_BUFFER_DEPTH = 8;
localparam RSP_CREDITS = 16;
localparam BANK_CHAINS = 7;
localparam TOP_CHAINS = 8;
localparam SCAN_CHAINS = 4 * BANK_CHAINS + TOP_CHAINS;
