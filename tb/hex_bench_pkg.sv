// Bench flit format, CRC and FEC
`timescale 1ns/1fs

package hex_bench_pkg;

  // Header slot kinds
  localparam int KIND_EMPTY = 0;
  localparam int KIND_CMP = 1;
  localparam int KIND_ACK = 2;
  localparam int KIND_DRS = 3;
  localparam int KIND_BISNP = 4;

  // Transmit opcodes
  localparam int OP_EMPTY = 0;
  localparam int OP_MEMRD = 1;
  localparam int OP_MEMWR = 2;
  localparam int OP_BIRSP = 3;
  localparam int OP_BICONFLICT = 4;

  // Credit classes
  localparam int CLASS_REQ = 0;
  localparam int CLASS_RWD = 1;
  localparam int CLASS_BIRSP = 2;

  // Meta values
  localparam int META_I = 0;
  localparam int META_A = 2;
  localparam int META_S = 3;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SEED = 12'h008;
  localparam logic [11:0] REG_MIX = 12'h00C;
  localparam logic [11:0] REG_WINDOW_BASE = 12'h010;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h014;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_MAX_OUTSTANDING = 12'h01C;
  localparam logic [11:0] REG_ISSUE_COUNT = 12'h020;
  localparam logic [11:0] REG_RESPONSE_WAIT = 12'h024;
  localparam logic [11:0] REG_SNAPSHOT = 12'h040;
  localparam logic [11:0] REG_CYCLES = 12'h044;
  localparam logic [11:0] REG_HALVES_OK = 12'h048;
  localparam logic [11:0] REG_HALVES_BAD = 12'h04C;
  localparam logic [11:0] REG_FEC_COUNT = 12'h050;
  localparam logic [11:0] REG_REPLAYS = 12'h054;
  localparam logic [11:0] REG_READS = 12'h058;
  localparam logic [11:0] REG_WRITES = 12'h05C;
  localparam logic [11:0] REG_DRS_COUNT = 12'h060;
  localparam logic [11:0] REG_NDR_COUNT = 12'h064;
  localparam logic [11:0] REG_SNOOPS = 12'h068;
  localparam logic [11:0] REG_CONFLICTS = 12'h06C;
  localparam logic [11:0] REG_ERRORS = 12'h070;
  localparam logic [11:0] REG_LATENCY = 12'h074;
  localparam logic [11:0] REG_REALIGNS = 12'h078;
  localparam logic [11:0] REG_STATUS = 12'h07C;
  localparam logic [11:0] REG_LOG_STATUS = 12'h080;
  localparam logic [11:0] REG_LOG_LOW = 12'h084;
  localparam logic [11:0] REG_LOG_HIGH = 12'h088;
  localparam logic [11:0] REG_LOG_POP = 12'h08C;

  typedef logic [255:0] beat_t;
  typedef logic [2047:0] flit_t;
  typedef logic [511:0] line_t;

  // Header slot fields, one decoded message
  typedef struct {
    int kind;
    int tag;
    int meta;
    int line;
    int snoop_type;
    int bi_id;
  } header_t;

  // Transmit message, as taken from the beats
  typedef struct {
    int op;
    int tag;
    int line;
    int meta;
    int response;
    line_t data;
    realtime time_ns;
  } tx_message_t;

  // Word w of beat b of a flit
  function automatic logic [31:0] flit_word(flit_t flit, int beat, int word);
    return flit[256 * beat + 32 * word +: 32];
  endfunction

  function automatic flit_t set_flit_word(flit_t flit, int beat, int word, logic [31:0] value);
    flit_t result = flit;
    result[256 * beat + 32 * word +: 32] = value;
    return result;
  endfunction

  // Bit-serial CRC-32 of one half, word 7 of its control beat taken as 0
  function automatic logic [31:0] half_crc(flit_t flit, int half);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int b = 0; b < 4; b++) begin
      beat_t beat = flit[256 * (4 * half + b) +: 256];
      if (b == 0) begin
        beat[255:224] = '0;
      end
      for (int i = 255; i >= 0; i--) begin
        crc = (crc << 1) ^ ((crc[31] ^ beat[i]) ? CRC_POLY : 32'h0);
      end
    end
    return crc;
  endfunction

  // XOR of the 62 words that are neither CRC nor FEC
  function automatic logic [31:0] fec_word(flit_t flit);
    logic [31:0] value = '0;
    for (int b = 0; b < 8; b++) begin
      for (int w = 0; w < 8; w++) begin
        if (!((b == 0 && w == 7) || (b == 4 && w == 7) || (b == 4 && w == 6))) begin
          value ^= flit_word(flit, b, w);
        end
      end
    end
    return value;
  endfunction

  // Fill FEC and both CRC words; a bad FEC still gets good CRCs
  function automatic flit_t seal_flit(flit_t flit, bit bad_fec);
    flit_t result = flit;
    logic [31:0] fec = fec_word(result);
    if (bad_fec) begin
      fec ^= 32'h0000_0100;
    end
    result = set_flit_word(result, 4, 6, fec);
    result = set_flit_word(result, 0, 7, half_crc(result, 0));
    result = set_flit_word(result, 4, 7, half_crc(result, 1));
    return result;
  endfunction

  function automatic logic [31:0] encode_header(header_t header);
    logic [31:0] word = '0;
    word[31:28] = header.kind[3:0];
    case (header.kind)
      KIND_CMP, KIND_ACK: begin
        word[7:0] = header.tag[7:0];
      end
      KIND_DRS: begin
        word[7:0] = header.tag[7:0];
        word[9:8] = header.meta[1:0];
      end
      KIND_BISNP: begin
        word[8:0] = header.line[8:0];
        word[9] = header.snoop_type[0];
        word[17:10] = header.bi_id[7:0];
      end
      default: begin
        word[7:0] = header.tag[7:0];
      end
    endcase
    return word;
  endfunction

  // Data beat positions of the i-th DRS of a flit
  function automatic int drs_data_beat(int index, int part);
    int positions[6] = '{1, 2, 3, 5, 6, 7};
    return positions[2 * index + part];
  endfunction

  // Small PRNG so that runs repeat whatever $urandom does
  class hex_random;
    logic [31:0] state;

    function new(int seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return int'(state & 32'h7FFF_FFFF);
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_thousand);
      return below(1000) < per_thousand;
    endfunction

    function line_t line_data();
      line_t value;
      for (int i = 0; i < 16; i++) begin
        value[32 * i +: 32] = next() ^ (next() << 16);
      end
      return value;
    endfunction
  endclass

endpackage
