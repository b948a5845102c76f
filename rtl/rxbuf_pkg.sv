// Shared constants of the rxbuf ingress buffer manager.
package rxbuf_pkg;

  // CREDIT CLASSES
  localparam logic [1:0] CLASS_P   = 2'd0;
  localparam logic [1:0] CLASS_NP  = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;

  // SIZES
  localparam int BEAT_BITS    = 512;
  localparam int BEAT_DWORDS  = 16;
  localparam int BEAT_SLOTS   = 2;   // TLP starts a beat, 1 to 3, for both levels
  localparam int BLOCK_BITS   = 512;
  localparam int BLOCK_INDEX  = 10;  // bank in [9:8], row in [7:0]
  localparam int BANKS        = 4;
  localparam int BANK_ROWS    = 256;
  localparam int MAX_BLOCKS   = 4;   // 256-byte maximum payload
  localparam int TAG_BITS     = 3;
  localparam int QUEUE_DEPTH  = 32;
  localparam int READ_LATENCY = 4;

  // CREDIT COUNTERS
  localparam int HDR_BITS      = 8;
  localparam int DATA_BITS     = 12;  // exported, 64-byte units
  localparam int DCREDIT_BITS  = 14;  // internal, 16-byte credits

  // DEFAULT ADVERTISEMENT
  localparam logic [7:0]  DEFAULT_PH   = 8'd16;
  localparam logic [11:0] DEFAULT_PD   = 12'd480;
  localparam logic [7:0]  DEFAULT_NPH  = 8'd8;
  localparam logic [11:0] DEFAULT_NPD  = 12'd40;
  localparam logic [7:0]  DEFAULT_CPLH = 8'd8;
  localparam logic [11:0] DEFAULT_CPLD = 12'd480;

  // SCAN
  localparam int PORT_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS  = 32;
  localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + 4 * PORT_SCAN_CHAINS;

endpackage
