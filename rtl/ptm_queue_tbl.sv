// Queue table controller

module ptm_queue_tbl
  import ptm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // init sweep
  input  logic        init_active,
  input  logic [7:0]  init_row,

  // maintenance port
  input  logic        mnt_valid,
  input  logic [1:0]  mnt_op,
  input  logic [9:0]  mnt_service,
  input  logic [47:0] mnt_data,
  input  logic [47:0] mnt_mask,
  output logic [3:0]  mnt_credit,
  output logic        mnt_rsp_valid,
  output logic [9:0]  mnt_rsp_service,
  output logic [47:0] mnt_rsp_data,

  // traffic read-modify-write
  input  logic        rd_req,
  input  logic [9:0]  rd_service,
  output logic        rd_gnt,
  output logic [47:0] rd_data,
  input  logic        wr_valid,
  // The bank of a write comes from its read's reservation.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  wr_service,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [47:0] wr_data,
  input  logic [47:0] wr_mask,

  // head writes
  input  logic        hw_req,
  input  logic [9:0]  hw_service,
  input  logic [47:0] hw_data,
  input  logic [47:0] hw_mask,
  output logic        hw_gnt,

  // rows that a maintenance write marked stale two cycles ago
  output logic [3:0]      stale_valid,
  output logic [3:0][7:0] stale_row
);

  // Read data is captured two cycles after the grant, and the write goes to
  // the bank from the pipeline's write register a cycle after that.
  localparam int LATENCY = 2;
  localparam int WRITE_LATENCY = 3;

  typedef struct packed {
    logic        write;
    logic [7:0]  row;
    logic [47:0] data;
    logic [47:0] mask;
  } command_t;

  // ------------------------------------------------------------------
  // Input registers

  logic        init_q;
  logic [7:0]  init_row_q;
  logic        mnt_in_valid;
  logic [1:0]  mnt_in_op;
  logic [9:0]  mnt_in_service;
  logic [47:0] mnt_in_data;
  logic [47:0] mnt_in_mask;
  logic        mnt_in_clk;

  // Keep this controller's own copy. Synthesis would otherwise merge the four
  // controllers' identical init registers into one, whose net spans the die.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q <= 1'b0;
      init_row_q <= '0;
    end else begin
      init_q <= init_active;
      init_row_q <= init_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mnt_in_valid <= 1'b0;
    end else begin
      mnt_in_valid <= mnt_valid;
    end
  end

  ptm_clock_gate u_mnt_in_gate (
    .clk(clk),
    .enable(mnt_valid),
    .scan_en(scan_en),
    .gated_clk(mnt_in_clk)
  );

  always_ff @(posedge mnt_in_clk) begin
    mnt_in_op <= mnt_op;
    mnt_in_service <= mnt_service;
    mnt_in_data <= mnt_data;
    mnt_in_mask <= mnt_mask;
  end

  // ------------------------------------------------------------------
  // Slot frame and write reservations

  logic [2:0]  phase;
  logic [WRITE_LATENCY:1]      reserve_valid;
  logic [WRITE_LATENCY:1][1:0] reserve_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      reserve_valid <= '0;
      reserve_bank <= '0;
    end else begin
      phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
      reserve_valid <= {reserve_valid[WRITE_LATENCY-1:1], rd_gnt};
      reserve_bank <= {reserve_bank[WRITE_LATENCY-1:1], rd_service[1:0]};
    end
  end

  // ------------------------------------------------------------------
  // Maintenance commands, a two-entry FIFO per bank

  logic [3:0]  command_pending;
  command_t    command_head [4];
  logic [3:0]  write_slot;
  logic [3:0]  result_slot;
  logic [3:0]  maintenance_go;
  logic [3:0]  read_candidate;
  logic [3:0]  read_choice;
  logic [3:0]  read_ok;

  for (genvar b = 0; b < 4; b++) begin : g_command
    command_t   command_in;
    logic       fifo_empty;
    // Engine credits bound the fill, so the count goes unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] fifo_count;
    /* verilator lint_on UNUSEDSIGNAL */

    assign command_in = '{
      write: mnt_in_op == MNT_WRITE,
      row: mnt_in_service[9:2],
      data: mnt_in_data,
      mask: mnt_in_mask
    };

    ptm_qm_fifo #(
      .WIDTH($bits(command_t)),
      .DEPTH(2)
    ) u_command_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(mnt_in_valid && mnt_in_service[1:0] == 2'(b)),
      .push(mnt_in_valid && mnt_in_service[1:0] == 2'(b)),
      .push_data(command_in),
      .pop(maintenance_go[b]),
      .head_data(command_head[b]),
      .empty(fifo_empty),
      .count(fifo_count)
    );

    assign command_pending[b] = !fifo_empty;
    assign write_slot[b] = reserve_valid[WRITE_LATENCY] && reserve_bank[WRITE_LATENCY] == 2'(b);
    assign result_slot[b] = reserve_valid[WRITE_LATENCY-1] && reserve_bank[WRITE_LATENCY-1] == 2'(b);
  end

  // One maintenance read per frame, so that the answers need no queue.
  always_comb begin
    read_choice = '0;
    for (int b = 3; b >= 0; b--) begin
      if (read_candidate[b]) begin
        read_choice = 4'd1 << b;
      end
    end
  end

  // Decide the maintenance slot a cycle ahead, so that the grants below
  // depend on registers only. The write landing on the slot is already known.
  logic [3:0] slot_write;
  logic [3:0] read_go;
  logic       read_go_any;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      slot_write[b] = result_slot[b];
      read_candidate[b] = command_pending[b] && !command_head[b].write && !slot_write[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maintenance_go <= '0;
      read_go <= '0;
      read_go_any <= 1'b0;
    end else begin
      read_go_any <= !init_q && !init_active && phase == 3'd5 && |read_choice;
      for (int b = 0; b < 4; b++) begin
        maintenance_go[b] <= !init_q && !init_active && phase == 3'd5 && command_pending[b] && !slot_write[b]
                          && (command_head[b].write || read_choice[b]);
        read_go[b] <= !init_q && !init_active && phase == 3'd5 && read_choice[b];
      end
    end
  end

  // ------------------------------------------------------------------
  // Stale marks

  // A traffic write one or two cycles after a maintenance write that marked
  // its row stale comes from a read before the mark, so it leaves the mark
  // alone. The mark of two cycles back also goes to the pipeline, for an op
  // read just after it that forwards from an op read before it.
  logic [3:0]      mark;
  logic [3:0]      mark_recent;
  logic [3:0][7:0] mark_row;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mark[b] = maintenance_go[b] && command_head[b].write && command_head[b].mask[QUE_STALE_BIT];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_recent <= '0;
      stale_valid <= '0;
    end else begin
      mark_recent <= mark;
      stale_valid <= mark_recent;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (mark[b]) begin
        mark_row[b] <= command_head[b].row;
      end
    end
  end

  assign stale_row = mark_row;

  // ------------------------------------------------------------------
  // Traffic grants

  logic [1:0] read_bank;
  logic [1:0] head_bank;

  assign read_bank = rd_service[1:0];
  assign head_bank = hw_service[1:0];

  // Refuse reads at the maintenance slot and where their write would land on
  // it. A waiting head write goes ahead of a read of its bank. No traffic read
  // goes beside a maintenance read, because the banks' read data are ORed.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_ok[b] = !init_q && !write_slot[b] && !maintenance_go[b] && !read_go_any
                && !(command_pending[b] && (phase == 3'd0 || phase == 3'(6 - WRITE_LATENCY)))
                && !(hw_req && head_bank == 2'(b));
    end
  end

  assign rd_gnt = rd_req && read_ok[read_bank];
  // A head write must not land between an op's resolved read and its write,
  // which would then put the old head back, so it also waits on the bank
  // whose op is forming its result.
  assign hw_gnt = hw_req && !init_q && !write_slot[head_bank] && !result_slot[head_bank]
               && !maintenance_go[head_bank];

  // ------------------------------------------------------------------
  // Banks

  logic [3:0]       read_issued;
  logic [3:0]       bank_read;
  logic             read_any;
  logic [3:0][47:0] read_q;
  logic [1:0]       maintenance_read;
  logic [1:0][1:0]  maintenance_bank;
  logic [1:0][9:0]  maintenance_service;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        traffic_read;
    logic        traffic_write;
    logic        keep_stale;
    logic        head_write;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [47:0] write_data;
    logic [47:0] write_mask;
    logic [47:0] read_data;
    logic        read_clk;
    logic [47:0] read_data_q;

    // Write on every reserved slot, with an empty mask when the op turned
    // out to write nothing. This keeps wr_valid off the enables, whose setup
    // is longer than the mask's.
    assign traffic_read = rd_gnt && read_bank == 2'(b);
    assign traffic_write = write_slot[b];
    assign head_write = hw_gnt && head_bank == 2'(b);
    assign keep_stale = (mark_recent[b] || stale_valid[b]) && mark_row[b] == wr_service[9:2];

    assign enable = init_q || maintenance_go[b] || traffic_read || traffic_write || head_write;
    assign write = init_q || (maintenance_go[b] && command_head[b].write) || traffic_write || head_write;
    assign bank_read[b] = enable && !write;

    always_comb begin
      if (init_q) begin
        address = init_row_q;
        write_data = '0;
        write_mask = '1;
      end else if (maintenance_go[b]) begin
        address = command_head[b].row;
        write_data = command_head[b].data;
        write_mask = command_head[b].mask;
      end else if (traffic_read) begin
        address = rd_service[9:2];
        write_data = wr_data;
        write_mask = '0;
      end else if (traffic_write) begin
        address = wr_service[9:2];
        write_data = wr_data;
        write_mask = wr_mask & {48{wr_valid}};
        write_mask[QUE_STALE_BIT] = wr_mask[QUE_STALE_BIT] && wr_valid && !keep_stale;
      end else begin
        address = hw_service[9:2];
        write_data = hw_data;
        write_mask = hw_mask;
      end
    end

    ptm_sram #(
      .WIDTH(48)
    ) u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_data(read_data)
    );

    // Capture read data at the macro on every table read, and zero where
    // another bank was read. The read data mux is then a plain OR, with no
    // select fanned out to four banks.
    ptm_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_any),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data_q <= read_data & {48{read_issued[b]}};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued[b] <= 1'b0;
      end else begin
        read_issued[b] <= bank_read[b];
      end
    end

    assign read_q[b] = read_data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_any <= 1'b0;
    end else begin
      read_any <= |bank_read;
      assert ($onehot0(bank_read));
    end
  end

  assign rd_data = read_q[0] | read_q[1] | read_q[2] | read_q[3];

  // ------------------------------------------------------------------
  // Maintenance answers and credits

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maintenance_read <= '0;
      maintenance_bank <= '0;
      maintenance_service <= '0;
      mnt_credit <= '0;
      mnt_rsp_valid <= 1'b0;
      mnt_rsp_service <= '0;
    end else begin
      maintenance_read <= {maintenance_read[0], |read_go};
      maintenance_bank <= {maintenance_bank[0], first_bank(read_go)};
      maintenance_service <= {maintenance_service[0],
                              command_head[first_bank(read_go)].row,
                              first_bank(read_go)};
      mnt_credit <= maintenance_go;
      mnt_rsp_valid <= maintenance_read[1];
      mnt_rsp_service <= maintenance_service[1];
    end
  end

  logic rsp_clk;

  ptm_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(maintenance_read[1]),
    .scan_en(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    mnt_rsp_data <= read_q[maintenance_bank[1]];
  end

  function automatic logic [1:0] first_bank(input logic [3:0] choice);
    first_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (choice[b]) begin
        first_bank = 2'(b);
      end
    end
  endfunction

endmodule
