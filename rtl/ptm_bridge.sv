// Transmit bridge

module ptm_bridge
  import ptm_pkg::*;
#(
  parameter int NUM_SERVICES = 1024
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,

  input  logic         cli_tx_valid,
  output logic         cli_tx_ready,
  input  logic [95:0]  cli_tx_desc,

  output logic         svc_rd_req,
  output logic [9:0]   svc_rd_service,
  input  logic         svc_rd_gnt,
  input  logic [63:0]  svc_rd_data,
  output logic         svc_wr_valid,
  output logic [9:0]   svc_wr_service,
  output logic [63:0]  svc_wr_data,
  output logic [63:0]  svc_wr_mask,
  input  logic [3:0]   svc_notice_valid,
  input  logic [39:0]  svc_notice_service,
  input  logic [255:0] svc_notice_mask,

  output logic         enq_valid,
  output logic [1:0]   enq_ports,
  output logic         enq_two,
  output logic         enq_wport,
  output logic [9:0]   enq_service,
  output logic [15:0]  enq_handle,
  output logic [15:0]  enq_sequence,
  output logic         enq_class,
  output logic [13:0]  enq_length,
  output logic [15:0]  enq_tag,
  input  logic         enq_ready,

  output logic         cnt_tx_accepted,
  output logic         cnt_tx_drop_unprov
);

  typedef struct packed {
    logic [15:0] tag;
    logic [13:0] length;
    logic [9:0]  service;
    logic [15:0] handle;
  } tx_desc_t;

  localparam logic [63:0] SEQUENCE_MASK = {32'd0, 10'd0, {16{1'b1}}, 6'd0};
  localparam logic [63:0] COUNT_MASK = {{32{1'b1}}, 32'd0};

  // descriptor fields used on transmit
  tx_desc_t in_desc;
  logic     unused_fields;

  assign in_desc.handle = cli_tx_desc[DESC_HANDLE_LSB +: 16];
  assign in_desc.service = cli_tx_desc[DESC_SERVICE_LSB +: 10];
  assign in_desc.length = cli_tx_desc[DESC_LENGTH_LSB +: 14];
  assign in_desc.tag = cli_tx_desc[DESC_TAG_LSB +: 16];
  assign unused_fields = ^{cli_tx_desc[95:74], cli_tx_desc[43:26]};

  // input skid buffer, two entries, head in a fixed register
  tx_desc_t   head;
  tx_desc_t   tail;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       take;
  logic       issue;
  logic       head_from_tail;
  logic       head_load;
  logic       tail_load;
  logic       head_clk;
  logic       tail_clk;

  assign take = cli_tx_valid & cli_tx_ready;
  assign head_from_tail = issue & (skid_count == 2'd2);
  assign head_load = head_from_tail | (take & (skid_count == 2'd0 | (issue & skid_count == 2'd1)));
  assign tail_load = take & ((skid_count == 2'd1 & !issue) | (skid_count == 2'd2 & issue));
  assign skid_count_next = skid_count + 2'(take) - 2'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      cli_tx_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      cli_tx_ready <= core_ready & (skid_count_next != 2'd2);
    end
  end

  ptm_clock_gate u_cg_head (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_tail ? tail : in_desc;
  end

  ptm_clock_gate u_cg_tail (
    .clk(clk),
    .enable(tail_load),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= in_desc;
  end

  // service read, none while the queue manager is short of room
  assign svc_rd_req = (skid_count != 2'd0) & enq_ready;
  assign svc_rd_service = head.service;
  assign issue = svc_rd_req & svc_rd_gnt;

  // A provisioning write that lands on an entry between its read and its write-back
  // wins: the descriptors in flight keep what they read, and their write-back leaves
  // out the fields that the provisioning wrote (sequence, frame count).
  logic [3:0] notice_sequence;
  logic [3:0] notice_count;

  for (genvar b = 0; b < 4; b++) begin : g_notice
    assign notice_sequence[b] = svc_notice_valid[b] & |(svc_notice_mask[b*64 +: 64] & SEQUENCE_MASK);
    assign notice_count[b] = svc_notice_valid[b] & |(svc_notice_mask[b*64 +: 64] & COUNT_MASK);
  end

  function automatic logic [1:0] notice_hit(input logic [9:0] service);
    logic row;
    row = (svc_notice_service[10*service[1:0] +: 10] == service);
    return {notice_count[service[1:0]] & row, notice_sequence[service[1:0]] & row};
  endfunction

  // stage 1, bank address sampled
  logic       s1_valid;
  tx_desc_t   s1_desc;
  logic       s1_in_range;
  logic       s1_clk;
  logic [1:0] s1_killed;
  logic       s1_match_decision;
  logic [1:0] s1_match_write_back;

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
    s1_desc <= head;
    s1_in_range <= (int'(head.service) < NUM_SERVICES);
  end

  // stage 2, read data captured
  logic        s2_valid;
  tx_desc_t    s2_desc;
  logic        s2_in_range;
  logic [1:0]  s2_killed;
  logic        s2_match_decision;
  logic [1:0]  s2_match_write_back;
  logic        s2_clk;

  // stage 3, decision
  logic        s3_valid;
  tx_desc_t    s3_desc;
  logic [1:0]  s3_killed;
  logic        s3_write;
  logic        s3_working;
  logic        s3_protection;
  logic        s3_two;
  logic        s3_wport;
  logic        s3_class;
  logic [15:0] s3_sequence;
  logic [15:0] s3_sequence_next;
  logic [31:0] s3_count_next;
  logic [15:0] s3_count_low_next;
  logic [15:0] s3_count_high;
  logic [15:0] s3_count_high_next;
  logic        s3_count_carry;
  logic        s3_clk;

  // write-back register
  logic [15:0] write_back_sequence;
  logic [31:0] write_back_count;

  // Match the entry against the descriptors one and two stages ahead. Bit 0 of a
  // kill or write-back match is the sequence, bit 1 the frame count. A killed
  // descriptor one stage ahead is still forwarded: the descriptor behind it was
  // read before the same provisioning write and is killed too.
  assign s1_killed = notice_hit(s1_desc.service);
  assign s1_match_decision = s2_valid & (s2_desc.service == s1_desc.service);
  assign s1_match_write_back = {2{s3_valid & (s3_desc.service == s1_desc.service)}} & ~s3_killed;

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
    s2_in_range <= s1_in_range;
    s2_killed <= s1_killed;
    s2_match_decision <= s1_match_decision;
    s2_match_write_back <= s1_match_write_back;
  end

  // increment a 16-bit field when enabled
  function automatic logic [15:0] bump(input logic [15:0] value, input logic enable);
    logic [15:0] carry;
    carry = {value[14:0], enable};
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        carry[i] = carry[i] & carry[i - span];
      end
    end
    return value ^ carry;
  endfunction

  // decide, with the newest sequence and count of the service
  logic        provisioned;
  logic        both_paths;
  logic [15:0] sequence_now;
  logic [31:0] count_now;

  always_comb begin
    if (s2_match_decision) begin
      sequence_now = s3_sequence_next;
    end else if (s2_match_write_back[0]) begin
      sequence_now = write_back_sequence;
    end else begin
      sequence_now = svc_rd_data[SVC_SEQUENCE_LSB +: 16];
    end
    if (s2_match_decision) begin
      count_now = s3_count_next;
    end else if (s2_match_write_back[1]) begin
      count_now = write_back_count;
    end else begin
      count_now = svc_rd_data[SVC_COUNT_LSB +: 32];
    end
  end

  assign provisioned = svc_rd_data[SVC_VALID_BIT] & s2_in_range;
  assign both_paths = (svc_rd_data[SVC_MODE_BIT] == MODE_1PLUS1) | svc_rd_data[SVC_BRIDGED_BIT];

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
    s3_killed <= s2_killed | notice_hit(s2_desc.service);
    s3_write <= provisioned;
    s3_working <= provisioned & (both_paths | !svc_rd_data[SVC_ACTIVE_BIT]);
    s3_protection <= provisioned & (both_paths | svc_rd_data[SVC_ACTIVE_BIT]);
    s3_two <= provisioned & both_paths;
    s3_wport <= svc_rd_data[SVC_WPORT_BIT];
    s3_class <= svc_rd_data[SVC_CLASS_BIT];
    s3_sequence <= sequence_now;
    s3_sequence_next <= bump(sequence_now, provisioned);
    s3_count_low_next <= bump(count_now[15:0], provisioned);
    s3_count_high <= count_now[31:16];
    s3_count_high_next <= bump(count_now[31:16], 1'b1);
    s3_count_carry <= provisioned & (&count_now[15:0]);
  end

  // Select the upper half of the count after the register. Synthesis maps a
  // 32-bit carry as one ripple, too slow behind the bank select of the read
  // data, so each half is incremented on its own.
  assign s3_count_next = {s3_count_carry ? s3_count_high_next : s3_count_high, s3_count_low_next};

  // sequence and frame count write-back, in the slot reserved by the read
  assign svc_wr_valid = s3_valid & s3_write & (s3_killed != 2'b11);
  assign svc_wr_service = s3_desc.service;
  assign svc_wr_data = {s3_count_next, 10'd0, s3_sequence_next, 6'd0};
  assign svc_wr_mask = (s3_killed[0] ? 64'd0 : SEQUENCE_MASK) | (s3_killed[1] ? 64'd0 : COUNT_MASK);

  // enqueue output register, the repeater toward the queue manager
  logic out_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid <= 1'b0;
      cnt_tx_accepted <= 1'b0;
      cnt_tx_drop_unprov <= 1'b0;
    end else begin
      enq_valid <= s3_valid;
      cnt_tx_accepted <= s3_valid & s3_write;
      cnt_tx_drop_unprov <= s3_valid & !s3_write;
    end
  end

  ptm_clock_gate u_cg_out (
    .clk(clk),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  // Name the line ports that take a copy: the working copy goes to the queue
  // on the working port, the protection copy to the other line port's.
  always_ff @(posedge out_clk) begin
    enq_ports[0] <= s3_wport ? s3_protection : s3_working;
    enq_ports[1] <= s3_wport ? s3_working : s3_protection;
    enq_two <= s3_two;
    enq_wport <= s3_wport;
    enq_service <= s3_desc.service;
    enq_handle <= s3_desc.handle;
    enq_sequence <= s3_sequence;
    enq_class <= s3_class;
    enq_length <= s3_desc.length;
    enq_tag <= s3_desc.tag;
    write_back_sequence <= s3_sequence_next;
    write_back_count <= s3_count_next;
  end

endmodule
