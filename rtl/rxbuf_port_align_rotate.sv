// Rotates one 64-byte block out of two beats of the window and zeroes its tail.
module rxbuf_port_align_rotate (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [2:0]   in_tag,
  input  logic [1:0]   in_moved,   // beats that entered the window after the block's beat
  input  logic [4:0]   in_start,   // first dword in the two beats, 0 to 31
  input  logic [4:0]   in_count,   // dwords in the block, 1 to 16
  input  logic [511:0] older_beat,
  input  logic [511:0] old_beat,
  input  logic [511:0] prev_beat,
  input  logic [511:0] cur_beat,

  output logic         out_valid,
  output logic [2:0]   out_tag,
  output logic [511:0] out_data
);

  // FIRST HALF: PICK TWO BEATS, SHIFT BY 16, 8 AND 4 DWORDS
  logic [511:0] low_beat;
  logic [511:0] high_beat;
  logic [31:0]  shift16 [32];
  logic [31:0]  shift8  [24];
  logic [31:0]  shift4  [19];

  always_comb begin
    case (in_moved)
      2'd1:    {high_beat, low_beat} = {prev_beat, old_beat};
      2'd2:    {high_beat, low_beat} = {old_beat, older_beat};
      default: {high_beat, low_beat} = {cur_beat, prev_beat};
    endcase
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      shift16[k] = in_start[4] ? high_beat[32*k +: 32] : low_beat[32*k +: 32];
    end
    for (int k = 16; k < 32; k++) begin
      shift16[k] = high_beat[32*(k-16) +: 32];
    end

    for (int k = 0; k < 24; k++) begin
      shift8[k] = in_start[3] ? shift16[k+8] : shift16[k];
    end

    for (int k = 0; k < 19; k++) begin
      shift4[k] = in_start[2] ? shift8[k+4] : shift8[k];
    end
  end

  // MIDDLE REGISTER
  logic         mid_clk;
  logic         mid_valid;
  logic [2:0]   mid_tag;
  logic [1:0]   mid_shift;
  logic [4:0]   mid_count;
  logic [31:0]  mid_data [19];

  rxbuf_clock_gate u_mid_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge mid_clk) begin
    mid_tag   <= in_tag;
    mid_shift <= in_start[1:0];
    mid_count <= in_count;
    mid_data  <= shift4;
  end

  // SECOND HALF: SHIFT BY 2 AND 1 DWORDS, MASK
  logic [31:0]  shift2 [17];
  logic [511:0] block;

  always_comb begin
    for (int k = 0; k < 17; k++) begin
      shift2[k] = mid_shift[1] ? mid_data[k+2] : mid_data[k];
    end

    for (int k = 0; k < 16; k++) begin
      block[32*k +: 32] = mid_shift[0] ? shift2[k+1] : shift2[k];
      if (5'(k) >= mid_count) begin
        block[32*k +: 32] = '0;
      end
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  rxbuf_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (mid_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_tag   <= '0;
    end else begin
      out_valid <= mid_valid;
      if (mid_valid) begin
        out_tag <= mid_tag;
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= block;
  end

endmodule
