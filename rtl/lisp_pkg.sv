package lisp_pkg;

  // sizes
  localparam int TRIE_LEVELS = 8;
  localparam int PIPES = 8;
  localparam int DESC_W = 160;
  localparam int HDR_W = 320;
  localparam int UPD_W = 160;
  localparam int PUNT_W = 64;

  // descriptor fields
  localparam int D_IID_HI = 159;
  localparam int D_IID_LO = 136;
  localparam int D_SIP_HI = 135;
  localparam int D_SIP_LO = 104;
  localparam int D_DIP_HI = 103;
  localparam int D_DIP_LO = 72;
  localparam int D_SPORT_HI = 71;
  localparam int D_SPORT_LO = 56;
  localparam int D_DPORT_HI = 55;
  localparam int D_DPORT_LO = 40;
  localparam int D_PROTO_HI = 39;
  localparam int D_PROTO_LO = 32;
  localparam int D_LEN_HI = 31;
  localparam int D_LEN_LO = 16;
  localparam int D_TAG_HI = 15;
  localparam int D_TAG_LO = 0;

  // five-tuple, the CRC input, is descriptor bits 135:32
  localparam int TUPLE_HI = 135;
  localparam int TUPLE_LO = 32;

  // header record fields
  localparam int H_ACTION_HI = 319;
  localparam int H_ACTION_LO = 318;
  localparam int H_TAG_HI = 317;
  localparam int H_TAG_LO = 302;
  localparam int H_IPV4_HI = 287;
  localparam int H_IPV4_LO = 128;
  localparam int H_UDP_HI = 127;
  localparam int H_UDP_LO = 64;
  localparam int H_LISP_HI = 63;
  localparam int H_LISP_LO = 0;

  // actions
  localparam logic [1:0] ACT_ENCAP = 2'd0;
  localparam logic [1:0] ACT_DROP = 2'd1;
  localparam logic [1:0] ACT_PUNT = 2'd2;

  // punt record fields and reasons
  localparam int P_REASON_HI = 63;
  localparam int P_REASON_LO = 62;
  localparam int P_PIPE_HI = 61;
  localparam int P_PIPE_LO = 59;
  localparam int P_IID_HI = 55;
  localparam int P_IID_LO = 32;
  localparam int P_DIP_HI = 31;
  localparam int P_DIP_LO = 0;
  localparam logic [1:0] PUNT_MISS = 2'd1;
  localparam logic [1:0] PUNT_NEGATIVE = 2'd2;
  localparam logic [1:0] PUNT_NO_IID = 2'd3;

  // update word fields
  localparam int U_TABLE_HI = 159;
  localparam int U_TABLE_LO = 156;
  localparam int U_ROW_HI = 155;
  localparam int U_ROW_LO = 148;
  localparam int U_HALF = 147;
  localparam int U_DATA_HI = 127;
  localparam int U_DATA_LO = 0;

  // table codes; codes 8 + level address trie levels 0 to 7
  localparam logic [3:0] TBL_IID = 4'd0;
  localparam logic [3:0] TBL_MAP = 4'd1;
  localparam logic [3:0] TBL_LOCSET = 4'd2;
  localparam logic [3:0] TBL_RLOC = 4'd3;
  localparam logic [3:0] TBL_TRIE0 = 4'd8;

  // instance-ID table entry, in update data bits
  localparam int I_IID_HI = 23;
  localparam int I_IID_LO = 0;
  localparam int I_NET_HI = 27;
  localparam int I_NET_LO = 24;
  localparam int I_VALID = 31;

  // trie slot
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_CHILD = 2'd1;
  localparam logic [1:0] SLOT_LEAF = 2'd2;
  localparam int S_KIND_HI = 15;
  localparam int S_KIND_LO = 14;
  localparam int S_CHILD_HI = 5;
  localparam int S_CHILD_LO = 0;
  localparam int S_ENTRY_HI = 8;
  localparam int S_ENTRY_LO = 0;

  // map-cache entry
  localparam int M_VALID = 63;
  localparam int M_ACTION_HI = 62;
  localparam int M_ACTION_LO = 61;
  localparam int M_SET_HI = 60;
  localparam int M_SET_LO = 53;
  localparam int M_LSB_HI = 52;
  localparam int M_LSB_LO = 45;
  localparam logic [1:0] MAP_ENCAP = 2'd0;
  localparam logic [1:0] MAP_DROP = 2'd1;
  localparam logic [1:0] MAP_NEGATIVE = 2'd2;

  // locator-set row: bound i at bits 6i+5:6i
  localparam int L_LAST_HI = 50;
  localparam int L_LAST_LO = 48;
  localparam int L_BASE_HI = 58;
  localparam int L_BASE_LO = 51;

  // rloc row
  localparam int R_DST_HI = 63;
  localparam int R_DST_LO = 32;
  localparam int R_SRC_HI = 31;
  localparam int R_SRC_LO = 0;

  // outer header constants
  localparam logic [7:0] LISP_FLAGS = 8'hC8;
  localparam logic [15:0] IPV4_FLAGS_FRAG = 16'h4000;
  localparam logic [7:0] PROTO_UDP = 8'd17;
  localparam logic [15:0] OUTER_OVERHEAD = 16'd36;
  localparam logic [15:0] UDP_OVERHEAD = 16'd16;

  // nonce generator
  localparam logic [20:0] NONCE_SEED_LOW = 21'h15A5A5;

  // top level
  localparam int CHANNELS = PIPES / 2;
  localparam int PT_W = 512;
  localparam int SCAN_W = 152;
  localparam int PIPE_SCAN_W = 16;
  localparam int UPD_CREDITS = 4;
  localparam int PUNT_FIFO_DEPTH = 8;

  // punt record as stored in the top: bits 58:56 are zero and are dropped
  localparam int PUNT_KEEP_W = PUNT_W - 3;

  // event pulses returned by each pipe
  localparam int EV_LOOKUP = 0;
  localparam int EV_ENCAP = 1;
  localparam int EV_DROP = 2;
  localparam int EV_PUNT = 3;
  localparam int EV_UPD_DROP = 4;
  localparam int EV_CREDIT = 5;
  localparam int EV_W = 6;

  // apb register map, byte addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_ENABLE = 12'h004;
  localparam logic [11:0] A_UDP_DPORT = 12'h008;
  localparam logic [11:0] A_OUTER_TTL = 12'h00C;
  localparam logic [11:0] A_GLOBAL_BUCKET = 12'h010;
  localparam logic [11:0] A_PIPE_BUCKET = 12'h020;
  localparam logic [11:0] A_STATUS = 12'h100;
  localparam logic [11:0] A_PUNTS_SENT = 12'h200;

  // per-pipe status registers, in address order
  localparam int ST_LOOKUPS = 0;
  localparam int ST_ENCAPS = 1;
  localparam int ST_DROPS = 2;
  localparam int ST_PUNTS = 3;
  localparam int ST_PUNT_DROPS = 4;
  localparam int ST_UPD_DROPS = 5;
  localparam int ST_FIFO_LEVEL = 6;
  localparam int ST_COUNT = 7;

  // apb register values
  localparam logic [31:0] ID_VALUE = 32'h4C495350;
  localparam logic [8:0] ENABLE_RESET = 9'h1FF;
  localparam logic [15:0] UDP_DPORT_RESET = 16'h10F5;
  localparam logic [7:0] OUTER_TTL_RESET = 8'h40;
  localparam int PUNT_ENABLE = 8;

  // token bucket register: interval in 15:0, burst in 31:16
  typedef struct packed {
    logic [15:0] burst;
    logic [15:0] interval;
  } bucket_t;

  // configuration image, sent whole from apb_clk to clk
  typedef struct packed {
    logic [8:0]          enable;
    logic [15:0]         udp_dport;
    logic [7:0]          ttl;
    bucket_t             global_bucket;
    bucket_t [PIPES-1:0] pipe_bucket;
  } cfg_image_t;

  // status register address, sent from apb_clk to clk
  typedef struct packed {
    logic       global_reg;
    logic [2:0] pipe;
    logic [2:0] index;
  } status_addr_t;

endpackage
