`timescale 1ns / 1ps

package rxbuf_tb_tlp_pkg;

  import rxbuf_tb_pkg::*;

  typedef enum int {
    KIND_MWR,
    KIND_MRD,
    KIND_CPLD,
    KIND_CPL,
    KIND_MSG,
    KIND_CFGWR,
    KIND_FETCHADD,
    KIND_UNKNOWN
  } tlp_kind_t;

  class rxbuf_tlp;

    int unsigned id;
    int unsigned seq;
    tlp_kind_t kind;
    int tlp_class;
    bit has_data;
    int header_dwords;
    logic [31:0] header [4];
    bit digest_on;
    logic [31:0] digest;
    int length_dwords;             // Length field decoded, 1..1024
    logic [31:0] payload [$];      // dwords on the wire after the header
    bit end_bad;
    bit forced;                    // sent without credit
    int group;                     // starts only with credit for this many TLPs from it on
    int start_dword = -1;          // starts only at this dword of a beat
    bit framing_victim;            // lost to a framing error

    // outcome, filled in by the reference model
    fate_t fate = FATE_OPEN;
    string reason;
    bit malformed;
    bit overflow;
    bit charged;
    bit maybe;
    bit dropped_beat;
    int unsigned epoch;            // partner initialization it was sent in
    int unsigned core_session;     // core resets before its start
    int charge_header;
    int charge_data;
    realtime start_time;

    // BUILD
    function void build(tlp_kind_t new_kind, int unsigned new_id, int dwords, bit four, bit with_digest,
                        ref logic [63:0] random_state);
      logic [2:0] fmt;
      logic [4:0] type_code;
      logic [63:0] address;
      logic [9:0] length_field;

      kind = new_kind;
      id = new_id;
      length_dwords = dwords;
      digest_on = with_digest;
      header_dwords = four ? 4 : 3;

      case (kind)
        KIND_MWR: begin
          tlp_class = CLASS_P;
          has_data = 1'b1;
          type_code = 5'b00000;
        end
        KIND_MRD: begin
          tlp_class = CLASS_NP;
          has_data = 1'b0;
          type_code = 5'b00000;
        end
        KIND_CPLD: begin
          tlp_class = CLASS_CPL;
          has_data = 1'b1;
          type_code = 5'b01010;
          header_dwords = 3;
        end
        KIND_CPL: begin
          tlp_class = CLASS_CPL;
          has_data = 1'b0;
          type_code = 5'b01010;
          header_dwords = 3;
        end
        KIND_MSG: begin
          tlp_class = CLASS_P;
          has_data = 1'b0;
          type_code = 5'b10100;  // local, terminate at receiver
          header_dwords = 4;
        end
        KIND_CFGWR: begin
          tlp_class = CLASS_NP;
          has_data = 1'b1;
          type_code = 5'b00100;
          header_dwords = 3;
        end
        KIND_FETCHADD: begin
          tlp_class = CLASS_NP;
          has_data = 1'b1;
          type_code = 5'b01100;
        end
        default: begin
          tlp_class = -1;
          has_data = 1'b0;
          type_code = 5'b00011;
          header_dwords = 3;
        end
      endcase

      fmt = {1'b0, has_data, header_dwords == 4};
      length_field = dwords[9:0];
      random_state = random_step(random_state);
      address = {random_state[63:40], id[23:0], 16'h0};

      header[0] = {fmt, type_code, 1'b0, 3'd0, 4'd0, with_digest, 1'b0, 4'd0, length_field};
      header[3] = 32'h0;
      case (kind)
        KIND_CPLD, KIND_CPL: begin
          header[1] = {16'h0100, 3'b000, 1'b0, 12'(dwords * 4)};
          header[2] = {16'h0200 | 16'(id[7:0]), id[15:8], 1'b0, 7'h00};
        end
        KIND_MSG: begin
          header[1] = {16'h0300, id[7:0], 8'h7F};
          header[2] = id;
          header[3] = address[31:0];
        end
        default: begin
          header[1] = {16'h0400, id[7:0], (dwords == 1) ? 4'h0 : 4'hF, 4'hF};
          if (header_dwords == 4) begin
            header[2] = address[63:32];
            header[3] = {address[31:2], 2'b00};
          end else begin
            header[2] = {id[23:0], 8'h00};
          end
        end
      endcase

      payload.delete();
      if (has_data) begin
        for (int i = 0; i < dwords; i++) begin
          random_state = random_step(random_state);
          payload.push_back(random_state[47:16]);
        end
      end
      random_state = random_step(random_state);
      digest = with_digest ? random_state[31:0] : 32'h0;
    endfunction

    // WIRE
    function int wire_dwords();
      return header_dwords + payload.size() + (digest_on ? 1 : 0);
    endfunction

    function logic [31:0] wire_dword(int index);
      if (index < header_dwords) begin
        return header[index];
      end
      if (index - header_dwords < payload.size()) begin
        return payload[index - header_dwords];
      end
      return digest;
    endfunction

    // Change the framed length while Length keeps its value.
    function void reframe(int dwords, ref logic [63:0] random_state);
      for (int i = 0; i > dwords; i--) begin
        void'(payload.pop_back());
      end
      for (int i = 0; i < dwords; i++) begin
        random_state = random_step(random_state);
        payload.push_back(random_state[40:9]);
      end
    endfunction

    function bit breaks_rules();
      int framed;
      framed = header_dwords + (has_data ? length_dwords : 0) + (digest_on ? 1 : 0);
      return tlp_class < 0 || (has_data && length_dwords > 64) || wire_dwords() != framed;
    endfunction

    // CHARGES
    function int data_credits();
      return has_data ? (length_dwords + 3) / 4 : 0;
    endfunction

    function int blocks();
      return has_data ? (length_dwords + 15) / 16 : 0;
    endfunction

    function int block_dwords(int block);
      int left;
      left = length_dwords - 16 * block;
      return (left > 16) ? 16 : left;
    endfunction

    function logic [511:0] block_data(int block);
      logic [511:0] value;
      value = '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * block + i < payload.size()) begin
          value[32 * i +: 32] = payload[16 * block + i];
        end
      end
      return value;
    endfunction

    function string describe();
      return $sformatf("TLP id %0d seq %0d %s %s len %0d%s%s%s", id, seq, kind.name(), class_name(tlp_class),
                       length_dwords, digest_on ? " TD" : "", end_bad ? " EDB" : "",
                       (reason.len() > 0) ? {" (", reason, ")"} : "");
    endfunction

  endclass

endpackage
