package vcap_pkg;

  // fifo word kinds
  localparam logic [1:0] KIND_PIXELS = 2'd0;
  localparam logic [1:0] KIND_PACKET = 2'd1;
  localparam logic [1:0] KIND_FRAME_START = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;
  localparam logic [1:0] KIND_FRAME_INFO = 2'd2;

  // fifo word fields
  localparam int WORD_KIND_MSB = 127;
  localparam int WORD_KIND_LSB = 126;
  localparam int WORD_SOL = 120;
  localparam int WORD_EOL = 121;
  localparam int WORD_LAST = 122;
  localparam int WORD_GROUP_LSB = 96;
  localparam int WORD_GROUP_MSB = 97;
  localparam int WORD_DAMAGED = 0;
  localparam int INFO_WIDTH_LSB = 0;
  localparam int INFO_HEIGHT_LSB = 13;
  localparam int INFO_NONE = 26;

  // frame store
  localparam int PAGE_WORDS = 8192;
  localparam int PAGES = 512;
  localparam int SLOTS = 4;
  localparam int PACKET_SLOTS = 8;
  localparam int PACKET_WORDS = 9;
  localparam int PACKET_GROUPS = 3;
  localparam int FORMAT_VERSION = 1;
  localparam int MAX_BURST = 16;

  // header word fields
  localparam int HEADER_WIDTH_LSB = 0;
  localparam int HEADER_HEIGHT_LSB = 13;
  localparam int HEADER_PACKETS_LSB = 26;
  localparam int HEADER_SIZE_LSB = 32;
  localparam int HEADER_ENTRIES_LSB = 64;
  localparam int HEADER_VERSION_LSB = 72;

  // table entry fields
  localparam int ENTRY_SYMBOL_LSB = 0;
  localparam int ENTRY_CODE_LSB = 10;
  localparam int ENTRY_LENGTH_LSB = 22;

  // write descriptor fields
  localparam int WRITE_DESCRIPTOR_WIDTH = 43;
  localparam int DESC_ADDRESS_LSB = 0;
  localparam int DESC_ADDRESS_MSB = 35;
  localparam int DESC_LENGTH_LSB = 36;
  localparam int DESC_LENGTH_MSB = 39;
  localparam int DESC_LAST = 40;
  localparam int DESC_DISCARD = 41;
  localparam int READ_DESCRIPTOR_WIDTH = 40;

  // configuration packets
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_READ_DATA = 4'd3;
  localparam logic [3:0] OP_ERROR = 4'hE;

  // sink registers
  localparam logic [15:0] ADDR_RASTER_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_H_ACTIVE = 16'h0001;
  localparam logic [15:0] ADDR_H_FRONT = 16'h0002;
  localparam logic [15:0] ADDR_H_SYNC = 16'h0003;
  localparam logic [15:0] ADDR_H_BACK = 16'h0004;
  localparam logic [15:0] ADDR_V_ACTIVE = 16'h0005;
  localparam logic [15:0] ADDR_V_FRONT = 16'h0006;
  localparam logic [15:0] ADDR_V_SYNC = 16'h0007;
  localparam logic [15:0] ADDR_V_BACK = 16'h0008;
  localparam logic [15:0] ADDR_FRAMES_OUT = 16'h0010;
  localparam logic [15:0] ADDR_BLACK_NONE = 16'h0011;
  localparam logic [15:0] ADDR_BLACK_OVERSIZE = 16'h0012;
  localparam logic [15:0] ADDR_UNDERRUNS = 16'h0013;
  localparam logic [15:0] ADDR_CFG_ERRORS = 16'h0014;

  // core registers
  localparam logic [15:0] ADDR_CTRL = 16'h1000;
  localparam logic [15:0] ADDR_FRAME_BUDGET = 16'h1001;
  localparam logic [15:0] ADDR_FREE_HEAD = 16'h1002;
  localparam logic [15:0] ADDR_FREE_TAIL = 16'h1003;
  localparam logic [15:0] ADDR_FREE_COUNT = 16'h1004;
  localparam logic [15:0] ADDR_FRAMES_CAPTURED = 16'h1010;
  localparam logic [15:0] ADDR_DROP_BUDGET = 16'h1011;
  localparam logic [15:0] ADDR_DROP_NO_PAGE = 16'h1012;
  localparam logic [15:0] ADDR_DROP_STAGING = 16'h1013;
  localparam logic [15:0] ADDR_DROP_MALFORMED = 16'h1014;
  localparam logic [15:0] ADDR_TABLE_REFUSED = 16'h1015;
  localparam logic [15:0] ADDR_FRAMES_REPLAYED = 16'h1016;
  localparam logic [15:0] ADDR_DECODE_ERRORS = 16'h1017;
  localparam logic [15:0] ADDR_AXI_ERRORS = 16'h1018;
  localparam logic [15:0] ADDR_LOST_PIXELS = 16'h1019;
  localparam logic [15:0] ADDR_PKT_COUNTS = 16'h101A;
  localparam logic [15:0] ADDR_STATUS = 16'h101B;
  localparam logic [15:0] ADDR_LINK_BASE = 16'h2000;
  localparam logic [15:0] ADDR_LINK_LAST = 16'h21FF;
  localparam logic [15:0] ADDR_TABLE_BASE = 16'h3000;
  localparam logic [15:0] ADDR_TABLE_STRIDE = 16'h0040;
  localparam logic [15:0] ADDR_TABLE_LAST = 16'h30BF;
  localparam int TABLE_ESCAPE_INDEX = 63;

  // frame layout
  function automatic int table_words(input int cw);
    return (cw + 1 + 3) / 4;
  endfunction

  function automatic int header_words(input int cw);
    return 1 + 3 * table_words(cw) + 24;
  endfunction

endpackage
