// PTM testbench definitions

package ptm_tb_pkg;

  // top parameter as the testbench builds it
  localparam int NUM_SERVICES = 768;

  // register word addresses
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h001;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h002;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h003;
  localparam logic [11:0] ADDR_DEPTH_LIMIT   = 12'h004;
  localparam logic [11:0] ADDR_LATE_WINDOW   = 12'h005;
  localparam logic [11:0] ADDR_TICK          = 12'h006;
  localparam logic [11:0] ADDR_AGE_TICK      = 12'h007;
  localparam logic [11:0] ADDR_GROUP_CFG     = 12'h008;
  localparam logic [11:0] ADDR_GROUP_CMD     = 12'h00A;
  localparam logic [11:0] ADDR_GROUP_STATE   = 12'h00C;
  localparam logic [11:0] ADDR_SWITCH_CYCLES = 12'h00E;
  localparam logic [11:0] ADDR_TBL_ADDR      = 12'h010;
  localparam logic [11:0] ADDR_TBL_CMD       = 12'h011;
  localparam logic [11:0] ADDR_TBL_DATA0     = 12'h012;
  localparam logic [11:0] ADDR_TBL_DATA1     = 12'h013;
  localparam logic [11:0] ADDR_PROV          = 12'h014;
  localparam logic [11:0] ADDR_COUNTERS      = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5054_4D01;

  // counter order from 0x020
  localparam int CNT_TX_ACCEPTED    = 0;
  localparam int CNT_TX_DROP_UNPROV = 1;
  localparam int CNT_TX_DROP_FULL   = 2;
  localparam int CNT_RX_ACCEPTED    = 3;
  localparam int CNT_RX_DROP_LATE   = 4;
  localparam int CNT_RX_DROP_PATH   = 5;
  localparam int CNT_LINE0_TX       = 6;
  localparam int CNT_LINE1_TX       = 7;
  localparam int CNT_DISCARDED      = 8;
  localparam int NUM_COUNTERS       = 9;

  // group commands
  localparam int CMD_CLEAR   = 1;
  localparam int CMD_LOCKOUT = 2;
  localparam int CMD_FORCED  = 3;
  localparam int CMD_MANUAL  = 4;

  // requests as GROUPn_STATE shows them
  localparam int REQ_NONE    = 0;
  localparam int REQ_WTR     = 1;
  localparam int REQ_MANUAL  = 2;
  localparam int REQ_SD      = 3;
  localparam int REQ_SF_W    = 4;
  localparam int REQ_FORCED  = 5;
  localparam int REQ_SF_P    = 6;
  localparam int REQ_LOCKOUT = 7;

  // tables behind TBL_ADDR
  localparam int TABLE_SERVICE  = 0;
  localparam int TABLE_QUEUE0   = 1;
  localparam int TABLE_QUEUE1   = 2;
  localparam int TABLE_SELECTOR = 3;

  // link operations
  localparam int OP_APPEND  = 0;
  localparam int OP_RELEASE = 1;
  localparam int OP_FREE    = 2;

  // descriptor ports as the monitor numbers them
  localparam int PORT_CLI_TX   = 0;
  localparam int PORT_LINE0_RX = 1;
  localparam int PORT_LINE1_RX = 2;
  localparam int PORT_CLI_RX   = 3;
  localparam int PORT_LINE0_TX = 4;
  localparam int PORT_LINE1_TX = 5;

  typedef struct {
    int handle;
    int service;
    int seq;
    bit path;
    bit cls;
    int length;
    int tag;
    int reserved;
  } desc_t;

  typedef struct {
    int op;
    bit discard;
    int tag;
    int length;
    bit cls;
    int seq;
    int service;
    bit port;
    bit two;
    bit path;
    bit flag;
    int prev;
    int handle;
  } link_t;

  function automatic logic [95:0] desc_pack(desc_t d);
    logic [95:0] v;
    v = '0;
    v[15:0] = d.handle[15:0];
    v[25:16] = d.service[9:0];
    v[41:26] = d.seq[15:0];
    v[42] = d.path;
    v[43] = d.cls;
    v[57:44] = d.length[13:0];
    v[73:58] = d.tag[15:0];
    v[95:74] = d.reserved[21:0];
    return v;
  endfunction

  function automatic desc_t desc_unpack(logic [95:0] v);
    desc_t d;
    d.handle = int'(v[15:0]);
    d.service = int'(v[25:16]);
    d.seq = int'(v[41:26]);
    d.path = v[42];
    d.cls = v[43];
    d.length = int'(v[57:44]);
    d.tag = int'(v[73:58]);
    d.reserved = int'(v[95:74]);
    return d;
  endfunction

  function automatic logic [95:0] link_pack(link_t m);
    logic [95:0] v;
    v = '0;
    v[95:94] = m.op[1:0];
    v[93] = m.discard;
    v[92:77] = m.tag[15:0];
    v[76:63] = m.length[13:0];
    v[62] = m.cls;
    v[61:46] = m.seq[15:0];
    v[45:36] = m.service[9:0];
    v[35] = m.port;
    v[34] = m.two;
    v[33] = m.path;
    v[32] = m.flag;
    v[31:16] = m.prev[15:0];
    v[15:0] = m.handle[15:0];
    return v;
  endfunction

  function automatic link_t link_unpack(logic [95:0] v);
    link_t m;
    m.op = int'(v[95:94]);
    m.discard = v[93];
    m.tag = int'(v[92:77]);
    m.length = int'(v[76:63]);
    m.cls = v[62];
    m.seq = int'(v[61:46]);
    m.service = int'(v[45:36]);
    m.port = v[35];
    m.two = v[34];
    m.path = v[33];
    m.flag = v[32];
    m.prev = int'(v[31:16]);
    m.handle = int'(v[15:0]);
    return m;
  endfunction

  function automatic string hex16(int value);
    return $sformatf("%04h", value[15:0]);
  endfunction

  // Stop at the first mismatch so that the reason is the last word of the log.
  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

endpackage
