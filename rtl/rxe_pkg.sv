// Poolet-RXE shared encodings
package rxe_pkg;

  // sizes
  localparam int TILE_BITS = 32;
  localparam int SECTOR_BITS = 512;
  localparam int WORD_BITS = 64;
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int MAX_SECTORS = 4;
  localparam int VERSION_BITS = 8;
  localparam int META_ROWS = 256;
  localparam int META_BANKS = 4;
  localparam int RETURN_BITS = 3;
  localparam int COUNT_BITS = 8;

  // tile fields, shared by fabric commands and link headers
  localparam int F_TILE_LSB = 0;
  localparam int F_MODE_LSB = 32;
  localparam int F_MODE_BITS = 3;
  localparam int F_SECTORS_LSB = 35;
  localparam int F_SECTORS_BITS = 3;
  localparam int F_CLEAR_LSB = 38;
  localparam int F_CLEAR_BITS = 4;
  localparam int TILE_FIELD_BITS = 42;

  typedef struct packed {
    logic [3:0] clear_index;
    logic [2:0] sectors;
    logic [2:0] mode;
    logic [31:0] tile;
  } tile_fields_t;

  // fabric command word
  localparam int C_OPCODE_LSB = 60;
  localparam int C_SECTOR_VALID = 62;
  localparam int C_COMMAND_VALID = 63;

  localparam logic [1:0] OP_TILE = 2'b00;
  localparam logic [1:0] OP_RESEND = 2'b01;

  // link header word
  localparam int H_VERSION_LSB = 42;
  localparam int H_FRESH = 50;
  localparam int H_ACKS_LSB = 51;
  localparam int H_CREDITS_LSB = 54;
  localparam int H_HEARD = 57;
  localparam int H_SECTOR_VALID = 61;
  localparam int H_KIND_LSB = 62;

  localparam logic [1:0] KIND_NONE = 2'b00;
  localparam logic [1:0] KIND_TILE = 2'b01;
  localparam logic [1:0] KIND_SYNC = 2'b10;

  // a SYNC header advertises the sender's receive resources in its tile field
  localparam int S_SLOTS_LSB = 0;
  localparam int S_TILES_LSB = 8;

  // header as it travels through the header queues
  typedef struct packed {
    logic fresh;
    logic [7:0] version;
    tile_fields_t fields;
  } tile_header_t;

  // link session states
  typedef enum logic [1:0] {
    SESSION_QUIET = 2'd0,
    SESSION_LISTEN = 2'd1,
    SESSION_HEARD = 2'd2,
    SESSION_UP = 2'd3
  } session_t;

  // register ring frame, first word
  localparam int R_ADDR_LSB = 0;
  localparam int R_NODE_LSB = 8;
  localparam int R_ERROR = 13;
  localparam int R_OP_LSB = 14;

  localparam logic [1:0] RING_READ = 2'b01;
  localparam logic [1:0] RING_WRITE = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CORE_CTRL = 8'h01;
  localparam logic [7:0] REG_OUT_TILE_LIMIT = 8'h02;
  localparam logic [7:0] REG_LINK_CTRL = 8'h03;
  localparam logic [7:0] REG_CORE_STATUS = 8'h10;
  localparam logic [7:0] REG_OUT_LIVE = 8'h11;
  localparam logic [7:0] REG_ARR_LIVE = 8'h12;
  localparam logic [7:0] REG_OWNERSHIP_ERRORS = 8'h13;
  localparam logic [7:0] REG_STALE_DROPS = 8'h14;
  localparam logic [7:0] REG_RESENDS = 8'h15;
  localparam logic [7:0] REG_BANK_CONFLICTS = 8'h16;
  localparam logic [7:0] REG_SNOOP_HITS = 8'h17;
  localparam logic [7:0] REG_OUT_LIVE_PEAK = 8'h18;
  localparam logic [7:0] REG_ARR_LIVE_PEAK = 8'h19;
  localparam logic [7:0] REG_TILE_CREDIT_WAITS = 8'h1A;
  localparam logic [7:0] REG_CORE_WINDOW = 8'h1B;
  localparam logic [7:0] REG_LINK_STATUS = 8'h20;
  localparam logic [7:0] REG_LINK_RESTARTS = 8'h21;
  localparam logic [7:0] REG_SECTOR_CREDIT_WAITS = 8'h22;
  localparam logic [7:0] REG_LINK_WINDOW = 8'h23;

  localparam logic [15:0] ID_VALUE = 16'h5258;

endpackage
