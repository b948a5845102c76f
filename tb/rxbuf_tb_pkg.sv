`timescale 1ns / 1ps

package rxbuf_tb_pkg;

  // SIZES
  // A build of the top with another SLOTS gives the bench the same value through RXBUF_TB_SLOTS.
  localparam int PORTS       = 4;
`ifdef RXBUF_TB_SLOTS
  localparam int SLOTS       = `RXBUF_TB_SLOTS;
`else
  localparam int SLOTS       = 2;
`endif
  localparam int ENDS        = SLOTS + 1;
  localparam int BLOCKS      = 1024;
  localparam int READ_CYCLES = 4;

  // CLASSES
  localparam int CLASS_P   = 0;
  localparam int CLASS_NP  = 1;
  localparam int CLASS_CPL = 2;

  // DEFAULT ADVERTISEMENT
  localparam int DEFAULT_HDR [3]  = '{16, 8, 8};
  localparam int DEFAULT_DATA [3] = '{480, 40, 480};

  // STATUS BITS
  localparam int ST_OVERFLOW   = 0;  // one bit per class
  localparam int ST_MALFORMED  = 3;
  localparam int ST_NULLIFIED  = 4;
  localparam int ST_FRAMING    = 5;
  localparam int ST_BEAT_DROP  = 6;
  localparam int ST_FREE_READ  = 7;
  localparam int ST_WRITE_LOST = 8;
  localparam int ST_LINK_UP    = 16;

  // APB MAP
  localparam logic [11:0] REG_CTRL     = 12'h000;
  localparam logic [11:0] REG_ADV_PH   = 12'h004;
  localparam logic [11:0] REG_ADV_PD   = 12'h008;
  localparam logic [11:0] REG_ADV_NPH  = 12'h00C;
  localparam logic [11:0] REG_ADV_NPD  = 12'h010;
  localparam logic [11:0] REG_ADV_CPLH = 12'h014;
  localparam logic [11:0] REG_ADV_CPLD = 12'h018;
  localparam logic [11:0] REG_LOAD     = 12'h01C;
  localparam logic [11:0] REG_STATUS   = 12'h020;
  localparam logic [11:0] REG_IRQ_EN   = 12'h024;
  localparam logic [11:0] REG_ID       = 12'h100;
  localparam logic [31:0] ID_VALUE     = 32'h52584246;

  typedef enum int {
    FATE_OPEN,      // still on the wire
    FATE_EXPECT,    // must give a descriptor
    FATE_MAYBE,     // caught by a reset, may or may not give one
    FATE_DROP       // must not give a descriptor
  } fate_t;

  typedef enum int {
    READY_ON,
    READY_OFF,
    READY_RANDOM,
    READY_PATTERN   // by the cycle number, see ready_pattern_t
  } ready_mode_t;

  // Ready bits that keep coming back, each class on its own cycles.
  typedef enum int {
    PATTERN_ALTERNATE,  // every class on even cycles
    PATTERN_ROTATE,     // class c on cycles 3k + c
    PATTERN_SPLIT,      // P on even cycles, NP and Cpl on odd ones
    PATTERN_PULSE       // class c on cycles k * ready_period[c] + ready_offset[c]
  } ready_pattern_t;

  // Traffic that the partner makes up while the link runs.
  typedef enum int {
    STREAM_NONE,
    STREAM_SPAN,         // six good TLPs, then a nullified write whose first block spans behind two carried ones
    STREAM_CLUSTER,      // a 68-byte write and three one-dword TLPs, back to back
    STREAM_DENSE_FULL,   // runs of dense beats once every header credit is free
    STREAM_DENSE_MIXED   // runs of dense beats from 24 free header credits, good TLPs among the fillers
  } stream_t;

  // ERRORS
  int errors = 0;
  int error_prints = 0;

  function automatic void fail(string text);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
      error_prints++;
    end
  endfunction

  // A broken rule of the specification, printed even past the limit, since it names the cause.
  function automatic void fail_rule(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  bit verbose = 1'b0;

  function automatic void trace(string text);
    if (verbose) begin
      $display("%0.1f ns: %s", $realtime, text);
    end
  endfunction

  // RANDOM NUMBERS
  // A plain xorshift keeps runs identical between simulators, whatever
  // order they evaluate processes in, because every user keeps its own state.
  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] value;
    value = (state == 0) ? 64'h9E3779B97F4A7C15 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // GRAY CODE
  function automatic int gray_to_binary(logic [15:0] gray, int width);
    logic [15:0] value;
    value = 0;
    for (int i = width - 1; i >= 0; i--) begin
      value[i] = gray[i] ^ ((i == width - 1) ? 1'b0 : value[i + 1]);
    end
    return int'(value);
  endfunction

  function automatic int modulo(int value, int size);
    int result;
    result = value % size;
    if (result < 0) begin
      result += size;
    end
    return result;
  endfunction

  function automatic string class_name(int tlp_class);
    case (tlp_class)
      CLASS_P:   return "P";
      CLASS_NP:  return "NP";
      CLASS_CPL: return "Cpl";
      default:   return "?";
    endcase
  endfunction

  // SHARED STATE
  int unsigned seed = 1;
  bit unsure [PORTS] = '{default: 1'b0};  // set around resets: TLPs on the wire may be lost
  bit core_in_reset = 1'b1;  // core_rst_n pin low, or just released
  bit measuring = 1'b0;      // rate window of the workload

  // SEEN BY THE TEST, WRITTEN BY THE PORT MODELS
  bit link_busy [PORTS] = '{default: 1'b0};
  int xbar_busy [PORTS] = '{default: 0};
  bit fc_ready_seen [PORTS] = '{default: 1'b0};
  int fc_header_seen [PORTS][3] = '{default: '{default: 0}};
  int fc_data_seen [PORTS][3] = '{default: '{default: 0}};
  int unsigned window_beats [PORTS] = '{default: 0};
  int unsigned window_dwords [PORTS] = '{default: 0};  // of TLPs in the beats counted
  int unsigned window_cycles [PORTS] = '{default: 0};
  int unsigned beats_accepted [PORTS] = '{default: 0};
  int unsigned beats_refused [PORTS] = '{default: 0};
  int unsigned full_end_beats [PORTS] = '{default: 0};   // beats with ENDS ends
  int unsigned hammer_reads [PORTS] = '{default: 0};
  int unsigned header_waits [PORTS][3] = '{default: '{default: 0}};  // rate window cycles short of credit
  int unsigned data_waits [PORTS][3] = '{default: '{default: 0}};

  // REQUESTS TO THE PORT MODELS
  bit xbar_flush [PORTS] = '{default: 1'b0};  // forget reads in flight, at a core reset
  bit poke_beat [PORTS] = '{default: 1'b0};   // one beat at the next link cycle, credit or not
  int poke_frame [PORTS] = '{default: 0};     // 1 stray end, 2 start inside a TLP, 3 idle beat

endpackage
