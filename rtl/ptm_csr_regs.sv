// Core register file

module ptm_csr_regs
  import ptm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // crossing from the front end
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [11:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        core_irq,

  // engine: table reads
  output logic        tbl_req,
  output logic [1:0]  tbl_table,
  output logic [9:0]  tbl_service,
  input  logic        tbl_done,
  input  logic [63:0] tbl_data,

  // engine: provisioning
  output logic        prov_req,
  output logic [9:0]  prov_service,
  output logic        prov_valid,
  output logic        prov_mode,
  output logic        prov_wport,
  output logic        prov_class,
  input  logic        prov_done,

  // engine: groups
  output logic [1:0]  grp_revertive,
  output logic [1:0]  grp_bridge,
  output logic [7:0]  grp_holdoff0,
  output logic [7:0]  grp_holdoff1,
  output logic [15:0] grp_wtr0,
  output logic [15:0] grp_wtr1,
  output logic [27:0] tick,
  output logic [1:0]  grp_cmd_valid,
  output logic [2:0]  grp_cmd0,
  output logic [2:0]  grp_cmd1,
  input  logic [11:0] grp_state0,
  input  logic [11:0] grp_state1,
  input  logic [15:0] switch_cycles,
  input  logic [1:0]  evt_switch,
  input  logic        evt_sweep_done,

  // configuration of the traffic units
  output logic [11:0] depth_limit,
  output logic [15:0] late_window,
  output logic [27:0] age_tick,

  // counter pulses
  input  logic        cnt_tx_accepted,
  input  logic        cnt_tx_drop_unprov,
  input  logic [1:0]  cnt_tx_drop_full,
  input  logic        cnt_rx_accepted,
  input  logic        cnt_rx_drop_late,
  input  logic        cnt_rx_drop_path,
  input  logic        cnt_line0_tx,
  input  logic        cnt_line1_tx,
  input  logic        cnt_discarded
);

  localparam int COUNTERS = 9;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_TABLE,
    CORE_PROVISION,
    CORE_ACK
  } core_state_t;

  core_state_t state;

  logic        req_synced;
  logic        capture;
  logic        capture_clk;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        dropped;
  logic        finish;
  logic        execute_write;
  logic        config_write;
  logic        config_clk;
  logic [31:0] read_value;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] group_cfg [2];
  logic [17:0] tbl_addr;
  logic [31:0] tbl_low;
  logic [31:0] tbl_high;
  logic        tbl_clk;
  logic [31:0] counter [COUNTERS];

  // synchronize the request level
  ptm_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(cross_req),
    .sync_out(req_synced)
  );

  // Capture the held address and data under the synchronized request; an
  // access waits here until the init sweep has ended. A reset of the core
  // leaves the front end's request up, so the core runs it again after init.
  // Every clock gate in this file stays open during reset, so that a
  // simulation whose reset never shows an edge still loads the reset values
  // (TICK and DEPTH_LIMIT are not zero).
  assign capture = (state == CORE_IDLE) & req_synced & core_ready;

  ptm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q  <= 12'd0;
      wdata_q <= 32'd0;
    end else begin
      write_q <= cross_write;
      addr_q  <= cross_addr;
      wdata_q <= cross_wdata;
    end
  end

  // A request that falls while the core works on it came from a front end
  // that was reset: finish the engine's part, then go idle without acknowledge.
  assign finish = ((state == CORE_EXECUTE) & ~(write_q & ((addr_q == REG_TBL_CMD) | (addr_q == REG_PROV))))
                | ((state == CORE_TABLE) & tbl_done)
                | ((state == CORE_PROVISION) & prov_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= CORE_IDLE;
      dropped   <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      cross_ack <= (state == CORE_ACK);
      if (state == CORE_IDLE) begin
        dropped <= 1'b0;
      end else if (!req_synced) begin
        dropped <= 1'b1;
      end

      case (state)
        CORE_IDLE: begin
          if (capture) begin
            state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (write_q && (addr_q == REG_TBL_CMD)) begin
            state <= CORE_TABLE;
          end else if (write_q && (addr_q == REG_PROV)) begin
            state <= CORE_PROVISION;
          end
        end
        CORE_ACK: begin
          if (!req_synced) begin
            state <= CORE_IDLE;
          end
        end
        default: begin
        end
      endcase

      if (finish && req_synced && !dropped) begin
        state <= CORE_ACK;
      end else if (finish) begin
        state <= CORE_IDLE;
      end
    end
  end

  // decode the writes
  assign execute_write = (state == CORE_EXECUTE) & write_q;
  assign config_write  = execute_write & ((addr_q == REG_IRQ_ENABLE) | (addr_q == REG_DEPTH_LIMIT)
                                          | (addr_q == REG_LATE_WINDOW) | (addr_q == REG_TICK)
                                          | (addr_q == REG_AGE_TICK) | (addr_q == REG_GROUP0_CFG)
                                          | (addr_q == REG_GROUP1_CFG) | (addr_q == REG_TBL_ADDR));

  ptm_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  // load the configuration
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable   <= 3'd0;
      depth_limit  <= 12'd1024;
      late_window  <= 16'd512;
      tick         <= 28'd13_499_999;
      age_tick     <= 28'd1_349_999;
      group_cfg[0] <= 32'h0005_0001;
      group_cfg[1] <= 32'h0005_0001;
      tbl_addr     <= 18'd0;
    end else begin
      case (addr_q)
        REG_IRQ_ENABLE:  irq_enable   <= wdata_q[2:0];
        REG_DEPTH_LIMIT: depth_limit  <= wdata_q[11:0];
        REG_LATE_WINDOW: late_window  <= wdata_q[15:0];
        REG_TICK:        tick         <= wdata_q[27:0];
        REG_AGE_TICK:    age_tick     <= wdata_q[27:0];
        REG_GROUP0_CFG:  group_cfg[0] <= {wdata_q[31:8], 6'd0, wdata_q[1:0]};
        REG_GROUP1_CFG:  group_cfg[1] <= {wdata_q[31:8], 6'd0, wdata_q[1:0]};
        REG_TBL_ADDR:    tbl_addr     <= {wdata_q[17:16], 6'd0, wdata_q[9:0]};
        default: begin
        end
      endcase
    end
  end

  assign grp_revertive = {group_cfg[1][0], group_cfg[0][0]};
  assign grp_bridge    = {group_cfg[1][1], group_cfg[0][1]};
  assign grp_holdoff0  = group_cfg[0][15:8];
  assign grp_holdoff1  = group_cfg[1][15:8];
  assign grp_wtr0      = group_cfg[0][31:16];
  assign grp_wtr1      = group_cfg[1][31:16];

  // set status bits on events, clear them on a written one; setting wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
      core_irq   <= 1'b0;
    end else begin
      if (execute_write && (addr_q == REG_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~wdata_q[2:0]) | {evt_sweep_done, evt_switch};
      end else begin
        irq_status <= irq_status | {evt_sweep_done, evt_switch};
      end
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // pass group commands on as one pulse per write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_cmd_valid <= 2'd0;
      grp_cmd0      <= 3'd0;
      grp_cmd1      <= 3'd0;
    end else begin
      grp_cmd_valid[0] <= execute_write & (addr_q == REG_GROUP0_CMD);
      grp_cmd_valid[1] <= execute_write & (addr_q == REG_GROUP1_CMD);
      if (execute_write) begin
        grp_cmd0 <= wdata_q[2:0];
        grp_cmd1 <= wdata_q[2:0];
      end
    end
  end

  // start table reads and provisioning in the engine

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req  <= 1'b0;
      prov_req <= 1'b0;
    end else begin
      tbl_req  <= execute_write & (addr_q == REG_TBL_CMD);
      prov_req <= execute_write & (addr_q == REG_PROV);
    end
  end

  assign tbl_table    = tbl_addr[17:16];
  assign tbl_service  = tbl_addr[9:0];
  assign prov_service = wdata_q[9:0];
  assign prov_valid   = wdata_q[16];
  assign prov_mode    = wdata_q[17];
  assign prov_wport   = wdata_q[18];
  assign prov_class   = wdata_q[19];

  // keep the last table entry read
  ptm_clock_gate u_table_gate (
    .clk(clk),
    .enable(tbl_done | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(tbl_clk)
  );

  always_ff @(posedge tbl_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_low  <= 32'd0;
      tbl_high <= 32'd0;
    end else begin
      tbl_low  <= tbl_data[31:0];
      tbl_high <= tbl_data[63:32];
    end
  end

  logic [1:0] count_in [COUNTERS];
  logic [1:0] count_q  [COUNTERS];

  // count the traffic events, 32 bits wrapping
  assign count_in[0] = {1'b0, cnt_tx_accepted};
  assign count_in[1] = {1'b0, cnt_tx_drop_unprov};
  assign count_in[2] = cnt_tx_drop_full;
  assign count_in[3] = {1'b0, cnt_rx_accepted};
  assign count_in[4] = {1'b0, cnt_rx_drop_late};
  assign count_in[5] = {1'b0, cnt_rx_drop_path};
  assign count_in[6] = {1'b0, cnt_line0_tx};
  assign count_in[7] = {1'b0, cnt_line1_tx};
  assign count_in[8] = {1'b0, cnt_discarded};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;
    logic [16:0] low_sum;
    logic [2:0]  low_tail;
    logic        carry;

    // register the pulses on arrival
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q[i] <= 2'd0;
      end else begin
        count_q[i] <= count_in[i];
      end
    end

    ptm_clock_gate u_count_gate (
      .clk(clk),
      .enable((count_q[i] != 2'd0) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    // Take the carry into the upper half from a registered flag, set while
    // low[15:2] is all ones, so that no 32-bit carry chain follows count_q.
    assign low_sum = {1'b0, low} + {15'd0, count_q[i]};
    assign low_tail = {1'b0, low[1:0]} + {1'b0, count_q[i]};
    assign carry = low_full && low_tail[2];

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        low <= 16'd0;
        high <= 16'd0;
        low_full <= 1'b0;
      end else begin
        low <= low_sum[15:0];
        high <= high + {15'd0, carry};
        low_full <= &low_sum[15:2];
      end
    end

    assign counter[i] = {high, low};
  end

  // select the read data

  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      REG_IRQ_STATUS:    read_value[2:0]  = irq_status;
      REG_IRQ_ENABLE:    read_value[2:0]  = irq_enable;
      REG_DEPTH_LIMIT:   read_value[11:0] = depth_limit;
      REG_LATE_WINDOW:   read_value[15:0] = late_window;
      REG_TICK:          read_value[27:0] = tick;
      REG_AGE_TICK:      read_value[27:0] = age_tick;
      REG_GROUP0_CFG:    read_value       = group_cfg[0];
      REG_GROUP1_CFG:    read_value       = group_cfg[1];
      REG_GROUP0_STATE:  read_value[11:0] = grp_state0;
      REG_GROUP1_STATE:  read_value[11:0] = grp_state1;
      REG_SWITCH_CYCLES: read_value[15:0] = switch_cycles;
      REG_TBL_ADDR:      read_value[17:0] = tbl_addr;
      REG_TBL_DATA0:     read_value       = tbl_low;
      REG_TBL_DATA1:     read_value       = tbl_high;
      default: begin
        if ((addr_q >= REG_COUNTER_BASE) && (addr_q < REG_COUNTER_BASE + 12'(COUNTERS))) begin
          read_value = counter[4'(addr_q - REG_COUNTER_BASE)];
        end
      end
    endcase
  end

  // Load the read data a cycle before the acknowledge rises, so the front
  // end finds it settled when it samples under its synchronized acknowledge.
  // It has no reset, because an acknowledge already in the front end's
  // synchronizer outlives a reset of the core by up to two mgmt_clk edges.
  always_ff @(posedge clk) begin
    if (state == CORE_EXECUTE) begin
      cross_rdata <= write_q ? 32'd0 : read_value;
    end
  end

endmodule
