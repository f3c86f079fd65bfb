// Quantizer array package

package qnt_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int BEAT_COEFS = 8;

  // widths
  localparam int COEF_W = 16;
  localparam int WS_W = 19;
  localparam int SE_LANE_W = 37;
  localparam int R_LANE_W = 23;
  localparam int SE_W = 32;
  localparam int R_W = 26;
  localparam int DIST_W = 48;
  localparam int COST_W = 56;
  localparam int LAMBDA_W = 28;
  localparam int QP_W = 7;

  // ring packet
  localparam int RING_W = 48;
  localparam int RING_ADDR_W = 8;

  // ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERRORS = 8'h02;
  localparam logic [7:0] REG_LAMBDA = 8'h04;
  localparam logic [7:0] REG_CODEC = 8'h05;
  localparam logic [7:0] REG_GROUP = 8'h06;
  localparam logic [7:0] REG_SLICE_QP = 8'h07;
  localparam logic [7:0] REG_CHROMA_OFFSET = 8'h08;
  localparam logic [7:0] REG_BANK = 8'h09;
  localparam logic [7:0] REG_WEIGHT_ADDR = 8'h0A;
  localparam logic [7:0] REG_WEIGHT_DATA = 8'h10;
  localparam logic [7:0] REG_CHROMA_TABLE = 8'h40;
  localparam logic [31:0] BLOCK_ID = 32'h514E_5401;

  localparam int CHROMA_ENTRIES = 76;
  localparam int CHROMA_WORDS = 19;

  // configuration carried across the crossing
  typedef struct packed {
    logic [LAMBDA_W-1:0] lambda;
    logic codec;
    logic [1:0] group_log2;
    logic [QP_W-1:0] slice_qp;
    logic [4:0] cb_offset;
    logic [4:0] cr_offset;
    logic bank;
    logic [CHROMA_ENTRIES*QP_W-1:0] chroma_table;
  } config_t;

  // quantization tables
  function automatic logic [14:0] quant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: quant_scale = 15'd26214;
      3'd1: quant_scale = 15'd23302;
      3'd2: quant_scale = 15'd20560;
      3'd3: quant_scale = 15'd18396;
      3'd4: quant_scale = 15'd16384;
      default: quant_scale = 15'd14564;
    endcase
  endfunction

  function automatic logic [15:0] dist_scale(input logic [1:0] b);
    case (b)
      2'd0: dist_scale = 16'd25600;
      2'd1: dist_scale = 16'd32254;
      default: dist_scale = 16'd40637;
    endcase
  endfunction

  // block fields as the input takes them
  typedef struct packed {
    logic skip;
    logic error;
    logic set;
    logic [1:0] size;
    logic [1:0] comp;
    logic list;
    logic qg_first;
    logic cu_last;
    logic [3:0] cu_x;
    logic [3:0] cu_y;
    logic [3:0] cu_w;
    logic [3:0] cu_h;
    logic row_first;
    logic [QP_W-1:0] above_qp;
    logic above_avail;
  } block_desc_t;

  // candidate as the input takes it
  typedef struct packed {
    logic [1:0] index;
    logic last;
    logic [QP_W-1:0] qp;
  } cand_entry_t;

  // one beat of a candidate on its way from the candidate buffers
  typedef struct packed {
    logic valid;
    logic high;
    logic buffer;
    logic [1:0] size;
    logic [1:0] index;
    logic [5:0] word;
    logic first;
    logic last;
    logic skip;
    logic [2:0] slot;
    logic [2:0] rem;
    logic [4:0] qbits;
    logic inter;
  } beat_token_t;

  // unit latencies in cycles (COST_LAT includes the lane sum)
  localparam int LANE_LVL_LAT = 6;
  localparam int LANE_SUM_LAT = 10;
  localparam int COST_LAT = 6;
  localparam int SELECT_LAT = 3;

endpackage
