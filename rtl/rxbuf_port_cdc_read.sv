// Read pointer, read pipeline and parity check of the CDC buffer, on core_clk.
module rxbuf_port_cdc_read #(
  parameter int SLOTS = 2,
  parameter int WORD_BITS = 576
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 link_in_reset,  // synchronized into core_clk

  input  logic                 read_enable,
  input  logic                 discard,
  input  logic [6:0]           write_gray,     // from pclk
  output logic [6:0]           read_gray,

  output logic                 macro_ren,
  output logic [5:0]           macro_raddr,
  input  logic [WORD_BITS-1:0] macro_rdata,

  output logic                 beat_valid,
  input  logic                 beat_ready,
  output logic [511:0]         beat_data,
  output logic [SLOTS-1:0]     beat_sop,
  output logic [4*SLOTS-1:0]   beat_sop_dw,
  output logic [SLOTS:0]       beat_eop,
  output logic [4*SLOTS+3:0]   beat_eop_dw,
  output logic [SLOTS:0]       beat_end_bad,

  output logic                 parity_event,
  output logic                 crowded         // the credit export pauses
);

  localparam int S = SLOTS;
  localparam int E = SLOTS + 1;

  // WRITE POINTER FROM PCLK
  logic [6:0] write_gray_sync;
  logic [6:0] write_binary;

  rxbuf_sync #(.WIDTH(7)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 7; i++) begin
      write_binary[i] <= ^(write_gray_sync >> i);
    end
  end

  // PIPELINE CONTROL
  // The macro output is the first pipeline stage. It keeps its word while
  // ren is low, so a stalled beat waits there.
  logic       power_on_clear;
  logic [6:0] read_binary;
  logic       empty;
  logic       macro_valid;
  logic       hold_valid;
  logic       out_free;
  logic       hold_free;
  logic       macro_free;
  logic       hold_load;
  logic       out_load;

  assign power_on_clear = ~core_rst_n & link_in_reset;
  assign empty = (read_binary == write_binary);
  assign out_free = ~beat_valid | beat_ready;
  assign hold_free = ~hold_valid | out_free;
  assign macro_free = ~macro_valid | hold_free;
  assign macro_ren = read_enable & ~empty & macro_free;
  assign macro_raddr = read_binary[5:0];
  assign hold_load = macro_valid & hold_free;
  assign out_load = hold_valid & out_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !read_enable) begin
      macro_valid <= 1'b0;
      hold_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      macro_valid <= macro_ren | (macro_valid & ~hold_free);
      hold_valid <= hold_load | (hold_valid & ~out_free);
      beat_valid <= out_load | (beat_valid & ~beat_ready);
    end
  end

  // READ POINTER
  // A core reset alone keeps the pointer, because the link side samples it.
  always_ff @(posedge core_clk) begin
    if (power_on_clear) begin
      read_binary <= '0;
    end else if (discard) begin
      read_binary <= write_binary;
    end else if (macro_ren) begin
      read_binary <= read_binary + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (power_on_clear) begin
      read_gray <= '0;
    end else begin
      read_gray <= read_binary ^ (read_binary >> 1);
    end
  end

  // BACKLOG
  // With three starts a beat the aligner can fall behind the link while the partner keeps within
  // the credits. The credit export then pauses from 16 waiting beats on, which bounds what the
  // partner can still send below the room that is left.
  if (SLOTS > 2) begin : g_backlog
    localparam logic [6:0] CROWDED_BEATS = 7'd16;

    logic [6:0] backlog;

    assign backlog = write_binary - read_binary;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        crowded <= 1'b0;
      end else begin
        crowded <= read_enable && (backlog >= CROWDED_BEATS);
      end
    end
  end else begin : g_no_backlog
    assign crowded = 1'b0;
  end

  // HOLD STAGE
  // The spare bits at the top of the buffer word are not kept.
  localparam int USED_BITS = 528 + 11 * SLOTS + 6;

  logic [USED_BITS-1:0] hold_word;
  logic                 hold_clk;

  rxbuf_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= macro_rdata[USED_BITS-1:0];
  end

  // PARITY CHECK
  logic [511:0]   hold_data;
  logic [15:0]    hold_parity;
  logic [S-1:0]   hold_sop;
  logic [4*S-1:0] hold_sop_dw;
  logic [E-1:0]   hold_eop;
  logic [4*E-1:0] hold_eop_dw;
  logic [E-1:0]   hold_end_bad;
  logic [15:0]    parity_mismatch;
  logic           mismatch;

  assign hold_data = hold_word[511:0];
  assign hold_parity = hold_word[527:512];
  assign {hold_end_bad, hold_eop_dw, hold_eop, hold_sop_dw, hold_sop} = hold_word[528 +: 11 * SLOTS + 6];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      parity_mismatch[k] = (^hold_data[32*k +: 32]) ^ hold_parity[k];
    end
  end

  assign mismatch = |parity_mismatch;

  // POISONED TLPS
  // A parity error nullifies every TLP that touches the beat. A TLP left
  // open is poisoned and gets end_bad at its end.
  logic         tlp_open;
  logic         poisoned;
  logic         counts_equal;
  logic         open_after;
  logic [E-1:0] poison_ends;

  assign counts_equal = ({1'b0, hold_sop} == hold_eop);
  assign open_after = tlp_open ? counts_equal : ~counts_equal;
  assign poison_ends = hold_eop & ({E{mismatch}} | E'(poisoned));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || discard) begin
      tlp_open <= 1'b0;
      poisoned <= 1'b0;
      parity_event <= 1'b0;
    end else begin
      if (out_load) begin
        tlp_open <= open_after;
        poisoned <= open_after & (mismatch | (poisoned & ~|hold_eop));
      end
      parity_event <= out_load & mismatch;
    end
  end

  // OUTPUT STAGE
  logic out_clk;

  rxbuf_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    beat_data <= hold_data;
    beat_sop <= hold_sop;
    beat_sop_dw <= hold_sop_dw;
    beat_eop <= hold_eop;
    beat_eop_dw <= hold_eop_dw;
    beat_end_bad <= hold_end_bad | poison_ends;
  end

endmodule
