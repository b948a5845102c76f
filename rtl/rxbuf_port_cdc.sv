// CDC buffer of 64 beats from pclk to core_clk in nine register file macros.
module rxbuf_port_cdc #(
  parameter int SLOTS = 2
) (
  input  logic                 pclk,
  input  logic                 pclk_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 core_in_reset,  // synchronized into pclk
  input  logic                 link_in_reset,  // synchronized into core_clk

  input  logic                 write_valid,
  input  logic [575:0]         write_word,
  output logic                 room_beat,
  output logic                 room_close,

  input  logic                 read_enable,
  input  logic                 discard,
  output logic                 beat_valid,
  input  logic                 beat_ready,
  output logic [511:0]         beat_data,
  output logic [SLOTS-1:0]     beat_sop,
  output logic [4*SLOTS-1:0]   beat_sop_dw,
  output logic [SLOTS:0]       beat_eop,
  output logic [4*SLOTS+3:0]   beat_eop_dw,
  output logic [SLOTS:0]       beat_end_bad,
  output logic                 parity_event,
  output logic                 crowded
);

  localparam int MACROS = 9;

  logic [5:0]   write_address;
  logic [6:0]   write_gray;
  logic [6:0]   read_gray;
  logic         macro_ren;
  logic [5:0]   macro_raddr;
  logic [575:0] macro_rdata;

  // POINTERS AND READ PIPELINE
  rxbuf_port_cdc_write u_write (
    .pclk          (pclk),
    .pclk_rst_n    (pclk_rst_n),
    .core_in_reset (core_in_reset),
    .write_valid   (write_valid),
    .read_gray     (read_gray),
    .write_address (write_address),
    .write_gray    (write_gray),
    .room_beat     (room_beat),
    .room_close    (room_close)
  );

  rxbuf_port_cdc_read #(
    .SLOTS     (SLOTS),
    .WORD_BITS (576)
  ) u_read (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .link_in_reset (link_in_reset),
    .read_enable   (read_enable),
    .discard       (discard),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .macro_ren     (macro_ren),
    .macro_raddr   (macro_raddr),
    .macro_rdata   (macro_rdata),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_sop      (beat_sop),
    .beat_sop_dw   (beat_sop_dw),
    .beat_eop      (beat_eop),
    .beat_eop_dw   (beat_eop_dw),
    .beat_end_bad  (beat_end_bad),
    .parity_event  (parity_event),
    .crowded       (crowded)
  );

  // MACROS
  // Macro m holds bits [64m+63:64m] of the buffer word.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    rxbuf_regfile_64x64 u_regfile (
      .wclk  (pclk),
      .wen   (write_valid),
      .waddr (write_address),
      .wdata (write_word[64*m +: 64]),
      .rclk  (core_clk),
      .ren   (macro_ren),
      .raddr (macro_raddr),
      .rdata (macro_rdata[64*m +: 64])
    );
  end

endmodule
