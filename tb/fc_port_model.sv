`timescale 1ns/1ps

package fc_port_model_pkg;

  // LINK WORDS
  localparam bit [31:0] IDLE_WORD  = 32'hBC95B5B5;
  localparam bit [31:0] RRDY_WORD  = 32'hBC954A4A;
  localparam bit [31:0] LR_WORD    = 32'hBC49BF49;
  localparam bit [31:0] LRR_WORD   = 32'hBC35BF49;
  localparam bit [3:0]  K_ORDERED  = 4'b1000;

  localparam int NUM_QUEUES      = 20;
  localparam int BB_CREDIT       = 3;
  localparam int FABRIC_CREDITS  = 32;
  localparam int MAX_LENGTH      = 2136;
  localparam int ID_VALUE        = 32'h46430001;

  localparam bit [7:0] TYPE_CONFIG = 8'hFE;
  localparam bit [7:0] TYPE_SYNC   = 8'hE8;
  localparam bit [7:0] TYPE_DATA   = 8'h08;

  // receive faults
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_CRC    = 1;
  localparam int FAULT_CV     = 2;
  localparam int FAULT_KWORD  = 3;
  localparam int FAULT_SHORT  = 4;
  localparam int FAULT_LONG   = 5;
  localparam int FAULT_EOFA   = 6;
  localparam int FAULT_NO_EOF = 7;

  function automatic bit [31:0] sof_word(int code);
    case (code)
      0: return 32'hBCB55656;
      1: return 32'hBCB53636;
      2: return 32'hBCB55555;
      3: return 32'hBCB53535;
      default: return 32'hBCB55858;
    endcase
  endfunction

  function automatic bit [31:0] eof_word(int code, bit alternate);
    bit [7:0] symbol;
    symbol = (code == 0) ? 8'hD5 : (code == 1) ? 8'h75 : 8'hF5;
    return {8'hBC, alternate ? 8'hB5 : 8'h95, symbol, symbol};
  endfunction

  // SOF code of a word, or -1
  function automatic int sof_code_of(bit [31:0] word);
    for (int code = 0; code < 5; code++)
      if (word == sof_word(code)) return code;
    return -1;
  endfunction

  // EOF code of a word with either disparity, or -1
  function automatic int eof_code_of(bit [31:0] word);
    for (int code = 0; code < 3; code++)
      if (word == eof_word(code, 0) || word == eof_word(code, 1)) return code;
    return -1;
  endfunction

  // CRC
  function automatic bit [31:0] crc32_words(ref bit [31:0] words[$], input int count);
    bit [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      for (int b = 3; b >= 0; b--) begin
        crc ^= {24'd0, words[i][8*b +: 8]};
        for (int j = 0; j < 8; j++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    return ~crc;
  endfunction

  function automatic bit [31:0] crc_word(ref bit [31:0] words[$], input int count);
    bit [31:0] c = crc32_words(words, count);
    return {c[7:0], c[15:8], c[23:16], c[31:24]};
  endfunction

  // FRAME
  class fc_frame;
    int unsigned serial;
    bit [31:0] words[$];            // header and payload
    int sof_code = 0;
    int eof_code = 1;
    bit eof_alternate = 0;
    int qid = 0;                    // queue on fab_in
    bit [23:0] prefix_tick = 0;     // arrival tick carried on fab_in
    int fault = FAULT_NONE;
    int fault_word = 0;
    int cut_beats = 0;              // fab_in: beats sent before the cut
    int extra_gap = 0;              // receive: idle words added before the SOF
    longint start_tick = -1;        // receive: earliest bench tick of the SOF
    bit ignore_credit = 0;
    bit optional = 0;               // may be lost to a reset
    bit config_frame = 0;
    bit expect_discard = 0;         // fab_in: discarded by a full frame buffer
    // bookkeeping
    realtime sof_time;
    realtime eof_time;
    realtime deliver_time;
    longint sof_tick;
    longint record_time = -1;       // receive record of a sync frame
    longint record_tick = -1;       // bench tick in which the record left the port
    longint exact_tick = -1;        // arrival tick read from the prefix

    function int length();
      return words.size() * 4;
    endfunction

    function bit [8:0] vl();
      return words[0][8:0];
    endfunction

    function bit [7:0] frame_type();
      return words[2][31:24];
    endfunction

    function bit [15:0] ox_id();
      return words[4][31:16];
    endfunction

    function bit is_sync();
      return frame_type() == TYPE_SYNC;
    endfunction

    function bit [63:0] status(bit [23:0] tick);
      bit [63:0] value = 0;
      value[11:0]  = length();
      value[14:12] = sof_code;
      value[17:16] = eof_code;
      value[21]    = is_sync();
      value[47:24] = tick;
      value[56:48] = vl();
      return value;
    endfunction

    function int beats();
      return 1 + (words.size() + 1) / 2;
    endfunction
  endclass

  // POLICER
  typedef struct {
    bit        enable;
    bit        tt;
    bit [4:0]  qid;
    bit [9:0]  max_words;
    bit [11:0] rate;
    bit [11:0] depth;
    bit [11:0] win_open;
    bit [10:0] win_width;
  } pol_param_t;

  function automatic bit [63:0] pack_param(pol_param_t p);
    bit [63:0] v = 0;
    v[0]     = p.enable;
    v[1]     = p.tt;
    v[6:2]   = p.qid;
    v[16:7]  = p.max_words;
    v[28:17] = p.rate;
    v[40:29] = p.depth;
    v[52:41] = p.win_open;
    v[63:53] = p.win_width;
    return v;
  endfunction

  function automatic pol_param_t unpack_param(bit [63:0] v);
    pol_param_t p;
    p.enable    = v[0];
    p.tt        = v[1];
    p.qid       = v[6:2];
    p.max_words = v[16:7];
    p.rate      = v[28:17];
    p.depth     = v[40:29];
    p.win_open  = v[52:41];
    p.win_width = v[63:53];
    return p;
  endfunction

  localparam int DECIDE_DROP = 0;
  localparam int DECIDE_PASS = 1;
  localparam int DECIDE_OPEN = 2;

  // One VL's state, held as intervals because the bench knows a dropped frame's arrival
  // tick only to a few ticks.
  class vl_state;
    pol_param_t param;
    longint tokens_low = 0;
    longint tokens_high = 0;
    longint last_low = 0;           // arrival tick, unwrapped
    longint last_high = 0;
    int drops = 0;

    function void clear();
      param = unpack_param(64'd0);
      tokens_low = 0;
      tokens_high = 0;
      last_low = 0;
      last_high = 0;
      drops = 0;
    endfunction

    function longint limit_delta(longint d);
      if (d < 0) d = 0;
      d = d & 24'hFFFFFF;
      return (d > (1 << 20) - 1) ? (1 << 20) - 1 : d;
    endfunction

    // Decision for a frame of words W that arrived within [a_low, a_high] at a phase
    // within [p_low, p_high] of its schedule cycle.
    function int decide(int w, longint a_low, longint a_high, longint p_low, longint p_high,
                        output longint new_low, output longint new_high);
      longint cap = longint'(param.depth) * 1024;
      longint need = longint'(w) * 1024;
      longint open_at = longint'(param.win_open) * 32;
      longint close_at = (longint'(param.win_open) + longint'(param.win_width)) * 32;
      bit window_in, window_out;
      new_low = tokens_low + longint'(param.rate) * limit_delta(a_low - last_high);
      new_high = tokens_high + longint'(param.rate) * limit_delta(a_high - last_low);
      if (new_low > cap) new_low = cap;
      if (new_high > cap) new_high = cap;
      window_in = !param.tt || (p_low >= open_at && p_high < close_at);
      window_out = param.tt && (p_high < open_at || p_low >= close_at);
      if (!param.enable || w > param.max_words || new_high < need || window_out)
        return DECIDE_DROP;
      if (new_low >= need && window_in)
        return DECIDE_PASS;
      return DECIDE_OPEN;
    endfunction

    function void apply(int w, bit passed, longint a_low, longint a_high, longint new_low, longint new_high,
                        bit tokens_only);
      longint need = longint'(w) * 1024;
      if (passed) begin
        if (tokens_only && new_low < need) new_low = need;
        tokens_low = new_low - need;
        tokens_high = new_high - need;
      end else begin
        if (tokens_only && new_high >= need) new_high = need - 1;
        tokens_low = new_low;
        tokens_high = new_high;
        if (drops < 16'hFFFF) drops++;
      end
      if (tokens_low < 0) tokens_low = 0;
      last_low = a_low;
      last_high = a_high;
    endfunction
  endclass

endpackage
