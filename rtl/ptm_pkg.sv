// PTM shared definitions

package ptm_pkg;

  // descriptor fields
  localparam int DESC_HANDLE_LSB   = 0;
  localparam int DESC_SERVICE_LSB  = 16;
  localparam int DESC_SEQUENCE_LSB = 26;
  localparam int DESC_PATH_BIT     = 42;
  localparam int DESC_CLASS_BIT    = 43;
  localparam int DESC_LENGTH_LSB   = 44;
  localparam int DESC_TAG_LSB      = 58;

  // link message fields
  localparam int LNK_HANDLE_LSB    = 0;
  localparam int LNK_PREV_LSB      = 16;
  localparam int LNK_FLAG_BIT      = 32;
  localparam int LNK_PATH_BIT      = 33;
  localparam int LNK_COPIES_BIT    = 34;
  localparam int LNK_PORT_BIT      = 35;
  localparam int LNK_SERVICE_LSB   = 36;
  localparam int LNK_SEQUENCE_LSB  = 46;
  localparam int LNK_CLASS_BIT     = 62;
  localparam int LNK_LENGTH_LSB    = 63;
  localparam int LNK_TAG_LSB       = 77;
  localparam int LNK_DISCARD_BIT   = 93;
  localparam int LNK_OP_LSB        = 94;

  localparam logic [1:0] LNK_OP_APPEND  = 2'd0;
  localparam logic [1:0] LNK_OP_RELEASE = 2'd1;
  localparam logic [1:0] LNK_OP_FREE    = 2'd2;

  // service table entry
  localparam int SVC_VALID_BIT    = 0;
  localparam int SVC_MODE_BIT     = 1;
  localparam int SVC_WPORT_BIT    = 2;
  localparam int SVC_ACTIVE_BIT   = 3;
  localparam int SVC_BRIDGED_BIT  = 4;
  localparam int SVC_CLASS_BIT    = 5;
  localparam int SVC_SEQUENCE_LSB = 6;
  localparam int SVC_COUNT_LSB    = 32;

  // queue table entry
  localparam int QUE_HEAD_LSB    = 0;
  localparam int QUE_TAIL_LSB    = 16;
  localparam int QUE_DEPTH_LSB   = 32;
  localparam int QUE_DISCARD_BIT = 44;
  localparam int QUE_PENDING_BIT = 45;
  localparam int QUE_PATH_BIT    = 46;
  localparam int QUE_STALE_BIT   = 47;

  // selector table entry
  localparam int SEL_VALID_BIT    = 0;
  localparam int SEL_MODE_BIT     = 1;
  localparam int SEL_WPORT_BIT    = 2;
  localparam int SEL_ACTIVE_BIT   = 3;
  localparam int SEL_SYNC_BIT     = 4;
  localparam int SEL_EXPECTED_LSB = 5;
  localparam int SEL_STAMP_LSB    = 21;
  localparam int SEL_DROPS_LSB    = 24;

  // mode encoding
  localparam logic MODE_1TO1    = 1'b0;
  localparam logic MODE_1PLUS1  = 1'b1;

  // maintenance operations on a table
  localparam logic [1:0] MNT_READ  = 2'd0;
  localparam logic [1:0] MNT_WRITE = 2'd1;
  localparam logic [1:0] MNT_SWEEP = 2'd2;

  // register word addresses
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h001;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h002;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h003;
  localparam logic [11:0] REG_DEPTH_LIMIT   = 12'h004;
  localparam logic [11:0] REG_LATE_WINDOW   = 12'h005;
  localparam logic [11:0] REG_TICK          = 12'h006;
  localparam logic [11:0] REG_AGE_TICK      = 12'h007;
  localparam logic [11:0] REG_GROUP0_CFG    = 12'h008;
  localparam logic [11:0] REG_GROUP1_CFG    = 12'h009;
  localparam logic [11:0] REG_GROUP0_CMD    = 12'h00A;
  localparam logic [11:0] REG_GROUP1_CMD    = 12'h00B;
  localparam logic [11:0] REG_GROUP0_STATE  = 12'h00C;
  localparam logic [11:0] REG_GROUP1_STATE  = 12'h00D;
  localparam logic [11:0] REG_SWITCH_CYCLES = 12'h00E;
  localparam logic [11:0] REG_TBL_ADDR      = 12'h010;
  localparam logic [11:0] REG_TBL_CMD       = 12'h011;
  localparam logic [11:0] REG_TBL_DATA0     = 12'h012;
  localparam logic [11:0] REG_TBL_DATA1     = 12'h013;
  localparam logic [11:0] REG_PROV          = 12'h014;
  localparam logic [11:0] REG_COUNTER_BASE  = 12'h020;

  localparam logic [31:0] PTM_ID = 32'h5054_4D01;

endpackage
