package orford_pkg;

  // motion record
  localparam int RECORD_BITS = 88;
  localparam int TEMPORAL_BITS = 82;
  localparam int MV_BITS = 18;

  typedef struct packed {
    logic              lt_l1;
    logic              lt_l0;
    logic              hpel_if;
    logic [2:0]        bcw_idx;
    logic [1:0]        inter_dir;
    logic [3:0]        ref_idx_l1;
    logic [3:0]        ref_idx_l0;
    logic signed [17:0] mv_l1_y;
    logic signed [17:0] mv_l1_x;
    logic signed [17:0] mv_l0_y;
    logic signed [17:0] mv_l0_x;
  } motion_record_t;

  localparam logic [1:0] DIR_NONE = 2'd0;
  localparam logic [1:0] DIR_L0 = 2'd1;
  localparam logic [1:0] DIR_L1 = 2'd2;
  localparam logic [1:0] DIR_BI = 2'd3;

  // input slot kinds, slot[63:61]
  localparam logic [2:0] KIND_EMPTY = 3'd0;
  localparam logic [2:0] KIND_MERGE = 3'd1;
  localparam logic [2:0] KIND_INTRA = 3'd2;
  localparam logic [2:0] KIND_AMVP_UNI = 3'd3;
  localparam logic [2:0] KIND_AMVP_BI = 3'd4;
  localparam logic [2:0] KIND_CONFIG = 3'd5;

  // input cu header fields
  localparam int SLOT_KIND_HI = 63;
  localparam int SLOT_KIND_LO = 61;
  localparam int SLOT_CONTEXT_HI = 60;
  localparam int SLOT_CONTEXT_LO = 59;
  localparam int SLOT_FIRST = 58;
  localparam int SLOT_X4_HI = 57;
  localparam int SLOT_X4_LO = 53;
  localparam int SLOT_Y4_HI = 52;
  localparam int SLOT_Y4_LO = 48;
  localparam int SLOT_LOG2W_HI = 47;
  localparam int SLOT_LOG2W_LO = 45;
  localparam int SLOT_LOG2H_HI = 44;
  localparam int SLOT_LOG2H_LO = 42;

  // merge
  localparam int SLOT_MERGE_IDX_HI = 41;
  localparam int SLOT_MERGE_IDX_LO = 39;

  // amvp uni
  localparam int SLOT_UNI_LIST = 41;
  localparam int SLOT_UNI_REF_HI = 40;
  localparam int SLOT_UNI_REF_LO = 37;
  localparam int SLOT_UNI_MVP = 36;
  localparam int SLOT_UNI_AMVR_HI = 35;
  localparam int SLOT_UNI_AMVR_LO = 34;
  localparam int SLOT_UNI_MVD_X_HI = 31;
  localparam int SLOT_UNI_MVD_X_LO = 16;
  localparam int SLOT_UNI_MVD_Y_HI = 15;
  localparam int SLOT_UNI_MVD_Y_LO = 0;

  // amvp bi, whole beat
  localparam int BI_REF_L0_HI = 41;
  localparam int BI_REF_L0_LO = 38;
  localparam int BI_REF_L1_HI = 37;
  localparam int BI_REF_L1_LO = 34;
  localparam int BI_MVP_L0 = 33;
  localparam int BI_MVP_L1 = 32;
  localparam int BI_AMVR_HI = 31;
  localparam int BI_AMVR_LO = 30;
  localparam int BI_BCW_HI = 29;
  localparam int BI_BCW_LO = 27;
  localparam int BI_MVD_L0_X_HI = 127;
  localparam int BI_MVD_L0_X_LO = 112;
  localparam int BI_MVD_L0_Y_HI = 111;
  localparam int BI_MVD_L0_Y_LO = 96;
  localparam int BI_MVD_L1_X_HI = 95;
  localparam int BI_MVD_L1_X_LO = 80;
  localparam int BI_MVD_L1_Y_HI = 79;
  localparam int BI_MVD_L1_Y_LO = 64;

  localparam logic [1:0] AMVR_QUARTER = 2'd0;
  localparam logic [1:0] AMVR_INTEGER = 2'd1;
  localparam logic [1:0] AMVR_FOUR = 2'd2;
  localparam logic [1:0] AMVR_HALF = 2'd3;

  // configuration beat
  localparam int CFG_MASK_HI = 60;
  localparam int CFG_MASK_LO = 57;
  localparam int CFG_SUBTYPE_HI = 56;
  localparam int CFG_SUBTYPE_LO = 53;

  localparam logic [3:0] CFG_SLICE = 4'd0;
  localparam logic [3:0] CFG_FIELDS = 4'd1;
  localparam logic [3:0] CFG_L0_PART0 = 4'd2;
  localparam logic [3:0] CFG_L0_PART1 = 4'd3;
  localparam logic [3:0] CFG_L0_PART2 = 4'd4;
  localparam logic [3:0] CFG_L1_PART0 = 4'd5;
  localparam logic [3:0] CFG_L1_PART1 = 4'd6;
  localparam logic [3:0] CFG_L1_PART2 = 4'd7;

  // slice subtype
  localparam int CFG_POC_HI = 127;
  localparam int CFG_POC_LO = 96;
  localparam int CFG_FIRST_CTU_HI = 95;
  localparam int CFG_FIRST_CTU_LO = 85;
  localparam int CFG_WIDTH8_HI = 84;
  localparam int CFG_WIDTH8_LO = 75;
  localparam int CFG_HEIGHT8_HI = 74;
  localparam int CFG_HEIGHT8_LO = 65;
  localparam int CFG_NEW_PICTURE = 64;
  localparam int CFG_NUM_REF_L0_HI = 52;
  localparam int CFG_NUM_REF_L0_LO = 49;
  localparam int CFG_NUM_REF_L1_HI = 48;
  localparam int CFG_NUM_REF_L1_LO = 45;
  localparam int CFG_COL_FROM_L0 = 44;
  localparam int CFG_COL_REF_HI = 43;
  localparam int CFG_COL_REF_LO = 40;
  localparam int CFG_TMVP_ENABLE = 39;
  localparam int CFG_MAX_MERGE_HI = 38;
  localparam int CFG_MAX_MERGE_LO = 36;
  localparam int CFG_MERGE_LEVEL_HI = 35;
  localparam int CFG_MERGE_LEVEL_LO = 33;

  // fields subtype
  localparam int CFG_CUR_BASE_HI = 127;
  localparam int CFG_CUR_BASE_LO = 100;
  localparam int CFG_COL_BASE_HI = 99;
  localparam int CFG_COL_BASE_LO = 72;

  // reference list parts: six entries of {lt, poc[15:0]}
  localparam int CFG_ENTRY_BITS = 17;
  localparam int CFG_ENTRIES_PER_PART = 6;

  // output slot kinds, slot[63:62]
  localparam logic [1:0] OUT_EMPTY = 2'd0;
  localparam logic [1:0] OUT_SHORT = 2'd1;
  localparam logic [1:0] OUT_BI = 2'd2;

  localparam int OUT_KIND_HI = 63;
  localparam int OUT_KIND_LO = 62;
  localparam int OUT_CONTEXT_HI = 61;
  localparam int OUT_CONTEXT_LO = 60;
  localparam int OUT_FIRST = 59;
  localparam int OUT_X4_HI = 58;
  localparam int OUT_X4_LO = 54;
  localparam int OUT_Y4_HI = 53;
  localparam int OUT_Y4_LO = 49;
  localparam int OUT_LOG2W_HI = 48;
  localparam int OUT_LOG2W_LO = 46;
  localparam int OUT_LOG2H_HI = 45;
  localparam int OUT_LOG2H_LO = 43;
  localparam int OUT_INTRA = 42;
  localparam int OUT_LIST = 41;
  localparam int OUT_REF_HI = 40;
  localparam int OUT_REF_LO = 37;
  localparam int OUT_HPEL = 36;
  localparam int OUT_MV_X_HI = 35;
  localparam int OUT_MV_X_LO = 18;
  localparam int OUT_MV_Y_HI = 17;
  localparam int OUT_MV_Y_LO = 0;
  localparam int OUT_BI_REF_L0_HI = 41;
  localparam int OUT_BI_REF_L0_LO = 38;
  localparam int OUT_BI_REF_L1_HI = 37;
  localparam int OUT_BI_REF_L1_LO = 34;
  localparam int OUT_BI_BCW_HI = 33;
  localparam int OUT_BI_BCW_LO = 31;
  localparam int OUT_BI_HPEL = 30;
  localparam int OUT_BI_MV_L0_X_HI = 127;
  localparam int OUT_BI_MV_L0_X_LO = 110;
  localparam int OUT_BI_MV_L0_Y_HI = 109;
  localparam int OUT_BI_MV_L0_Y_LO = 92;
  localparam int OUT_BI_MV_L1_X_HI = 91;
  localparam int OUT_BI_MV_L1_X_LO = 74;

  // temporal field
  localparam int SLOT_BYTES = 4096;
  localparam int HEADER_BEATS = 3;
  localparam int QUARTER_BEATS = 41;
  localparam int QUARTER_RECORDS = 64;
  localparam int HEADER_TABLE_BITS = 288;
  localparam int QUARTER_OFFSET_BYTES = 656;
  localparam int HEADER_BYTES = 48;

  // mv_l1_y of a bi item lies in slot 0, because slot 1 holds only three vectors
  localparam int OUT_BI_SLOT0_MV_L1_Y_HI = 29;
  localparam int OUT_BI_SLOT0_MV_L1_Y_LO = 12;

  // cu as it travels through a context
  typedef struct packed {
    logic [2:0]  kind;
    logic        first;
    logic [4:0]  x4;
    logic [4:0]  y4;
    logic [2:0]  log2w;
    logic [2:0]  log2h;
    logic [2:0]  merge_idx;
    logic        uni_list;
    logic [3:0]  ref_l0;
    logic [3:0]  ref_l1;
    logic        mvp_l0;
    logic        mvp_l1;
    logic [1:0]  amvr;
    logic [2:0]  bcw_idx;
    logic [15:0] mvd_l0_x;
    logic [15:0] mvd_l0_y;
    logic [15:0] mvd_l1_x;
    logic [15:0] mvd_l1_y;
    logic [2:0]  tag;
    logic        clear_history;
    logic        parity;
    logic        temporal;
  } cu_info_t;

  // finished records kept for forwarding and write-back
  localparam int RECENT_RECORDS = 6;

  // neighbour slot sources
  localparam logic [2:0] SOURCE_NONE = 3'd0;
  localparam logic [2:0] SOURCE_READ = 3'd1;
  localparam logic [2:0] SOURCE_PENDING = 3'd2;
  localparam logic [2:0] SOURCE_DATA = 3'd3;
  localparam logic [2:0] SOURCE_CORNER = 3'd4;
  localparam logic [2:0] SOURCE_KEPT = 3'd5;

  // spatial slots
  localparam int SLOT_A0 = 0;
  localparam int SLOT_A1 = 1;
  localparam int SLOT_B0 = 2;
  localparam int SLOT_B1 = 3;
  localparam int SLOT_B2 = 4;

endpackage
