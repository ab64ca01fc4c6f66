// Receive selector

module ptm_sel
  import ptm_pkg::*;
#(
  parameter int NUM_SERVICES = 1024
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         line0_rx_valid,
  output logic         line0_rx_ready,
  input  logic [95:0]  line0_rx_desc,
  input  logic         line1_rx_valid,
  output logic         line1_rx_ready,
  input  logic [95:0]  line1_rx_desc,

  output logic         cli_rx_valid,
  input  logic         cli_rx_ready,
  output logic [95:0]  cli_rx_desc,

  output logic         sel_rd_req,
  output logic [9:0]   sel_rd_service,
  input  logic         sel_rd_gnt,
  input  logic [3:0]   sel_rd_open,
  input  logic [31:0]  sel_rd_data,
  output logic         sel_wr_valid,
  output logic [9:0]   sel_wr_service,
  output logic [31:0]  sel_wr_data,
  output logic [31:0]  sel_wr_mask,
  input  logic [3:0]   sel_early_valid,
  input  logic [3:0]   sel_notice_valid,
  input  logic [39:0]  sel_notice_service,
  input  logic [127:0] sel_notice_data,
  input  logic [127:0] sel_notice_mask,

  output logic         rxf_valid,
  output logic [15:0]  rxf_handle,
  output logic         rxf_path,
  output logic         rxf_port,
  output logic [9:0]   rxf_service,
  input  logic         rxf_ready,

  input  logic [15:0]  late_window,
  input  logic [27:0]  age_tick,

  output logic         cnt_rx_accepted,
  output logic         cnt_rx_drop_late,
  output logic         cnt_rx_drop_path
);

  typedef struct packed {
    logic [15:0] tag;
    logic [13:0] length;
    logic [15:0] sequence_number;
    logic [9:0]  service;
    logic [15:0] handle;
  } rx_desc_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [13:0] length;
    logic        path;
    logic [15:0] sequence_number;
    logic [9:0]  service;
    logic [15:0] handle;
  } cli_desc_t;

  localparam int OUT_DEPTH = 4;
  localparam int OUT_ROOM = OUT_DEPTH + 1;
  localparam logic [31:0] WRITE_BACK_MASK = 32'hFFFF_FFF0;

  // configuration, registered locally
  logic [15:0] late_window_q;
  logic [27:0] age_tick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_window_q <= 16'd0;
      age_tick_q <= 28'd0;
    end else begin
      late_window_q <= late_window;
      age_tick_q <= age_tick;
    end
  end

  // age counter, one step every age_tick + 1 cycles
  logic [27:0] age_prescale;
  logic [2:0]  age_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_prescale <= 28'd0;
      age_now <= 3'd0;
    end else if (age_prescale >= age_tick_q) begin
      age_prescale <= 28'd0;
      age_now <= age_now + 3'd1;
    end else begin
      age_prescale <= age_prescale + 28'd1;
    end
  end

  // line inputs
  rx_desc_t line_desc [2];
  logic     unused_fields;

  assign line_desc[0] = {line0_rx_desc[DESC_TAG_LSB +: 16], line0_rx_desc[DESC_LENGTH_LSB +: 14],
                         line0_rx_desc[DESC_SEQUENCE_LSB +: 16], line0_rx_desc[DESC_SERVICE_LSB +: 10],
                         line0_rx_desc[DESC_HANDLE_LSB +: 16]};
  assign line_desc[1] = {line1_rx_desc[DESC_TAG_LSB +: 16], line1_rx_desc[DESC_LENGTH_LSB +: 14],
                         line1_rx_desc[DESC_SEQUENCE_LSB +: 16], line1_rx_desc[DESC_SERVICE_LSB +: 10],
                         line1_rx_desc[DESC_HANDLE_LSB +: 16]};
  assign unused_fields = ^{line0_rx_desc[95:74], line0_rx_desc[43:42], line1_rx_desc[95:74], line1_rx_desc[43:42]};

  rx_desc_t   head [2];
  logic [1:0] head_valid;
  logic [1:0] head_take;

  ptm_sel_skid #(
    .WIDTH($bits(rx_desc_t))
  ) u_skid0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .in_valid(line0_rx_valid),
    .in_ready(line0_rx_ready),
    .in_data(line_desc[0]),
    .out_valid(head_valid[0]),
    .out_data(head[0]),
    .out_take(head_take[0])
  );

  ptm_sel_skid #(
    .WIDTH($bits(rx_desc_t))
  ) u_skid1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .in_valid(line1_rx_valid),
    .in_ready(line1_rx_ready),
    .in_data(line_desc[1]),
    .out_valid(head_valid[1]),
    .out_data(head[1]),
    .out_take(head_take[1])
  );

  // Reserve an output place for every read started, so that a stalled client or a
  // full free FIFO never finds a descriptor in flight without room.
  logic [2:0] reserved;
  logic       room;
  logic       issue;
  logic       release_drop;
  logic       release_out;

  assign room = (reserved != 3'(OUT_ROOM)) & rxf_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(release_drop) - 3'(release_out);
    end
  end

  // Arbitrate between the ports whose bank takes a read this cycle, taking turns
  // when both wait, so that a port held off by its bank never blocks the other.
  logic [1:0] eligible;
  logic       pick;
  logic       last_pick;

  assign eligible[0] = head_valid[0] & sel_rd_open[head[0].service[1:0]];
  assign eligible[1] = head_valid[1] & sel_rd_open[head[1].service[1:0]];
  assign pick = eligible[1] & (!eligible[0] | !last_pick);
  assign sel_rd_req = room & (eligible != 2'd0);
  assign sel_rd_service = head[pick].service;
  assign issue = sel_rd_req & sel_rd_gnt;
  assign head_take[0] = issue & !pick;
  assign head_take[1] = issue & pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick <= 1'b0;
    end else if (issue) begin
      last_pick <= pick;
    end
  end

  // stage 1, bank address sampled
  logic     s1_valid;
  rx_desc_t s1_desc;
  logic     s1_port;
  logic     s1_in_range;
  logic     s1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  ptm_clock_gate u_cg_s1 (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_desc <= head[pick];
    s1_port <= pick;
    s1_in_range <= (int'(head[pick].service) < NUM_SERVICES);
  end

  // stage 2, read data captured
  logic        s2_valid;
  rx_desc_t    s2_desc;
  logic        s2_port;
  logic        s2_in_range;
  logic        s2_match_decision;
  logic        s2_match_write_back;
  logic [31:0] s2_overlay_mask;
  logic [31:0] s2_overlay_data;
  logic        s2_clk;

  // stage 3, decision
  logic        s3_valid;
  rx_desc_t    s3_desc;
  logic        s3_port;
  logic        s3_path;
  logic        s3_write;
  logic        s3_accept;
  logic        s3_drop_late;
  logic [31:0] s3_entry;
  logic        s3_clk;

  // write-back register
  logic [31:4] write_back_entry;

  // Compare the entry in stage 1 with the ones ahead and with the maintenance
  // writes of this cycle and the next, and register the forwarding choice.
  logic [1:0]  s1_bank;
  logic        s1_notice_row;
  logic        s1_overlay;
  logic        s1_match_decision;
  logic        s1_match_write_back;

  assign s1_bank = s1_desc.service[1:0];
  assign s1_notice_row = (sel_notice_service[10*s1_bank +: 10] == s1_desc.service);
  assign s1_overlay = s1_notice_row & (sel_notice_valid[s1_bank] | sel_early_valid[s1_bank]);
  assign s1_match_decision = s2_valid & (s2_desc.service == s1_desc.service);
  assign s1_match_write_back = s3_valid & (s3_desc.service == s1_desc.service);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  ptm_clock_gate u_cg_s2 (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_desc <= s1_desc;
    s2_port <= s1_port;
    s2_in_range <= s1_in_range;
    s2_match_decision <= s1_match_decision;
    s2_match_write_back <= s1_match_write_back;
    s2_overlay_mask <= s1_overlay ? sel_notice_mask[32*s1_bank +: 32] : 32'd0;
    s2_overlay_data <= sel_notice_data[32*s1_bank +: 32];
  end

  // Build the entry as of now, newest first: the decision register, a maintenance
  // write after the read, the write-back register, the read data. The engine's
  // bits never come from a traffic stage.
  logic [31:4] older;
  logic [31:4] merged;
  logic [31:0] entry;

  assign older = s2_match_write_back ? write_back_entry : sel_rd_data[31:4];
  assign merged = (s2_overlay_mask[31:4] & s2_overlay_data[31:4]) | (~s2_overlay_mask[31:4] & older);
  assign entry[3:0] = (s2_overlay_mask[3:0] & s2_overlay_data[3:0]) | (~s2_overlay_mask[3:0] & sel_rd_data[3:0]);
  assign entry[31:4] = s2_match_decision ? s3_entry[31:4] : merged;

  // accept decision
  logic        provisioned;
  logic        path;
  logic        allowed;
  logic [15:0] expected;
  logic        behind;
  logic        window_sign;
  logic [2:0]  age;
  logic        in_window;
  logic        recent;
  logic        late;
  logic        accept;
  logic        count_drop;
  logic [7:0]  drops;
  logic [31:0] entry_next;

  assign provisioned = entry[SEL_VALID_BIT] & s2_in_range;
  assign path = s2_port ^ entry[SEL_WPORT_BIT];
  assign allowed = (entry[SEL_MODE_BIT] == MODE_1PLUS1) | (path == entry[SEL_ACTIVE_BIT]);

  // compare the sequence with the expected one
  assign expected = entry[SEL_EXPECTED_LSB +: 16];
  assign behind = (16'(s2_desc.sequence_number - expected) >= 16'h8000);

  // In window when (expected - sequence) mod 65536 <= LATE_WINDOW. The sign is that
  // of expected - sequence - LATE_WINDOW - 1 in 17 bits, summed in one carry-save
  // step rather than a subtraction followed by a comparison, and it flips when the
  // 16-bit difference wraps.
  assign window_sign = 1'(({1'b0, expected} + {1'b1, ~s2_desc.sequence_number} + {1'b1, ~late_window_q} + 17'd1) >> 16);
  assign in_window = window_sign ^ (expected < s2_desc.sequence_number);

  // age of the last acceptance in ticks
  assign age = age_now - entry[SEL_STAMP_LSB +: 3];
  assign recent = (age < 3'd2);

  assign late = entry[SEL_SYNC_BIT] & behind & in_window & recent;
  assign accept = provisioned & allowed & !late;
  assign count_drop = provisioned & (!allowed | late);
  assign drops = entry[SEL_DROPS_LSB +: 8];

  always_comb begin
    entry_next = entry;
    if (accept) begin
      entry_next[SEL_SYNC_BIT] = 1'b1;
      entry_next[SEL_EXPECTED_LSB +: 16] = s2_desc.sequence_number + 16'd1;
      entry_next[SEL_STAMP_LSB +: 3] = age_now;
    end
    if (count_drop & (drops != 8'hFF)) begin
      entry_next[SEL_DROPS_LSB +: 8] = drops + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  ptm_clock_gate u_cg_s3 (
    .clk(clk),
    .enable(s2_valid),
    .scan_en(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_desc <= s2_desc;
    s3_port <= s2_port;
    s3_path <= path;
    s3_write <= provisioned;
    s3_accept <= accept;
    s3_drop_late <= provisioned & allowed & late;
    s3_entry <= entry_next;
  end

  // selector state write-back, in the slot reserved by the read
  assign sel_wr_valid = s3_valid & s3_write;
  assign sel_wr_service = s3_desc.service;
  assign sel_wr_data = s3_entry;
  assign sel_wr_mask = WRITE_BACK_MASK;

  // free of a dropped descriptor, counters, write-back register
  logic drop_clk;
  logic write_back_clk;

  assign release_drop = s3_valid & !s3_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxf_valid <= 1'b0;
      cnt_rx_accepted <= 1'b0;
      cnt_rx_drop_late <= 1'b0;
      cnt_rx_drop_path <= 1'b0;
    end else begin
      rxf_valid <= release_drop;
      cnt_rx_accepted <= s3_valid & s3_accept;
      cnt_rx_drop_late <= s3_valid & s3_drop_late;
      cnt_rx_drop_path <= release_drop & !s3_drop_late;
    end
  end

  ptm_clock_gate u_cg_drop (
    .clk(clk),
    .enable(release_drop),
    .scan_en(scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    rxf_handle <= s3_desc.handle;
    rxf_path <= s3_path;
    rxf_port <= s3_port;
    rxf_service <= s3_desc.service;
  end

  ptm_clock_gate u_cg_write_back (
    .clk(clk),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    write_back_entry <= s3_entry[31:4];
  end

  // client output
  cli_desc_t accepted;
  cli_desc_t out;

  assign accepted = {s3_desc.tag, s3_desc.length, s3_path, s3_desc.sequence_number, s3_desc.service, s3_desc.handle};
  assign release_out = cli_rx_valid & cli_rx_ready;

  ptm_sel_fifo #(
    .WIDTH($bits(cli_desc_t)),
    .DEPTH(OUT_DEPTH)
  ) u_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(s3_valid & s3_accept),
    .in_data(accepted),
    .out_valid(cli_rx_valid),
    .out_data(out),
    .out_ready(cli_rx_ready)
  );

  always_comb begin
    cli_rx_desc = '0;
    cli_rx_desc[DESC_HANDLE_LSB +: 16] = out.handle;
    cli_rx_desc[DESC_SERVICE_LSB +: 10] = out.service;
    cli_rx_desc[DESC_SEQUENCE_LSB +: 16] = out.sequence_number;
    cli_rx_desc[DESC_PATH_BIT] = out.path;
    cli_rx_desc[DESC_LENGTH_LSB +: 14] = out.length;
    cli_rx_desc[DESC_TAG_LSB +: 16] = out.tag;
  end

endmodule
