// Protection group state

module ptm_bse_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sf_working,
  input  logic        sd_working,
  input  logic        sf_protection,
  input  logic        sd_protection,
  input  logic        revertive,
  input  logic [7:0]  holdoff,
  input  logic [15:0] wtr,
  input  logic [27:0] tick,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd,
  output logic [3:0]  request,
  output logic        active,
  output logic        holdoff_running,
  output logic        wtr_running,
  output logic        wtr_expired
);

  // request codes as GROUPn_STATE shows them, which are also their priorities
  localparam logic [3:0] REQ_NONE     = 4'd0;
  localparam logic [3:0] REQ_WTR      = 4'd1;
  localparam logic [3:0] REQ_MANUAL   = 4'd2;
  localparam logic [3:0] REQ_SD       = 4'd3;
  localparam logic [3:0] REQ_SF_WORK  = 4'd4;
  localparam logic [3:0] REQ_FORCED   = 4'd5;
  localparam logic [3:0] REQ_SF_PROT  = 4'd6;
  localparam logic [3:0] REQ_LOCKOUT  = 4'd7;

  localparam logic [2:0] CMD_CLEAR   = 3'd1;
  localparam logic [2:0] CMD_LOCKOUT = 3'd2;
  localparam logic [2:0] CMD_FORCED  = 3'd3;
  localparam logic [2:0] CMD_MANUAL  = 3'd4;

  localparam logic [1:0] OP_NONE    = 2'd0;
  localparam logic [1:0] OP_LOCKOUT = 2'd1;
  localparam logic [1:0] OP_FORCED  = 2'd2;
  localparam logic [1:0] OP_MANUAL  = 2'd3;

  localparam logic [1:0] LEVEL_NONE = 2'd0;
  localparam logic [1:0] LEVEL_SD   = 2'd1;
  localparam logic [1:0] LEVEL_SF   = 2'd2;

  logic [1:0] operator;
  logic [1:0] severity;
  logic [1:0] admitted;
  logic       holdoff_zero;
  logic       holdoff_expired;
  logic       sf_counted;
  logic       sd_counted;
  logic [3:0] base_request;
  logic [3:0] request_now;
  logic       wtr_start;
  logic       wtr_stop;
  logic       wtr_effective;
  logic       clear_cmd;
  logic       active_next;

  // Hold-off on working faults. A new or more severe defect starts the
  // timer, which runs to its end even if the defect goes meanwhile; at the
  // end, the defect in force then counts. A defect that counts stays counted
  // while it lasts, also when the hold-off is written.
  assign severity     = sf_working ? LEVEL_SF : (sd_working ? LEVEL_SD : LEVEL_NONE);
  assign holdoff_zero = (holdoff == 8'd0);
  assign sf_counted   = sf_working & (holdoff_zero | (admitted == LEVEL_SF));
  assign sd_counted   = sd_working & (holdoff_zero | (admitted != LEVEL_NONE));

  ptm_bse_timer #(
    .LIMIT_WIDTH(8)
  ) u_holdoff (
    .clk(clk),
    .rst_n(rst_n),
    .start((severity > admitted) & ~holdoff_running & ~holdoff_expired & ~holdoff_zero),
    .stop(holdoff_zero),
    .tick(tick),
    .limit(holdoff),
    .running(holdoff_running),
    .expired(holdoff_expired)
  );

  // admit the defect in force at the end of the hold-off, and follow a lesser one at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted <= LEVEL_NONE;
    end else if (holdoff_zero | holdoff_expired | (severity < admitted)) begin
      admitted <= severity;
    end
  end

  // request in force, highest priority first, without wait-to-restore
  always_comb begin
    if (operator == OP_LOCKOUT) begin
      base_request = REQ_LOCKOUT;
    end else if (sf_protection) begin
      base_request = REQ_SF_PROT;
    end else if (operator == OP_FORCED) begin
      base_request = REQ_FORCED;
    end else if (sf_counted) begin
      base_request = REQ_SF_WORK;
    end else if (sd_counted) begin
      base_request = REQ_SD;
    end else if (operator == OP_MANUAL) begin
      base_request = REQ_MANUAL;
    end else begin
      base_request = REQ_NONE;
    end
  end

  // Start wait-to-restore in the same cycle the working fault goes, so the
  // path never drops to working for one cycle in between.
  assign clear_cmd     = cmd_valid & (cmd == CMD_CLEAR);
  assign wtr_start     = revertive & active & ~wtr_running & (base_request == REQ_NONE)
                         & ((request == REQ_SF_WORK) | (request == REQ_SD));
  assign wtr_stop      = wtr_running & ((base_request != REQ_NONE) | clear_cmd | ~revertive);
  assign wtr_effective = (wtr_running & ~wtr_stop) | wtr_start;

  assign request_now = ((base_request == REQ_NONE) & wtr_effective) ? REQ_WTR : base_request;

  ptm_bse_timer #(
    .LIMIT_WIDTH(16)
  ) u_wtr (
    .clk(clk),
    .rst_n(rst_n),
    .start(wtr_start),
    .stop(wtr_stop),
    .tick(tick),
    .limit(wtr),
    .running(wtr_running),
    .expired(wtr_expired)
  );

  // operator commands, dropped when a higher request pre-empts them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operator <= OP_NONE;
    end else begin
      if ((operator == OP_FORCED) & sf_protection) begin
        operator <= OP_NONE;
      end
      if ((operator == OP_MANUAL) & (sf_protection | sf_counted | sd_counted)) begin
        operator <= OP_NONE;
      end
      if (cmd_valid) begin
        case (cmd)
          CMD_CLEAR: begin
            operator <= OP_NONE;
          end
          CMD_LOCKOUT: begin
            operator <= OP_LOCKOUT;
          end
          CMD_FORCED: begin
            if (request_now <= REQ_FORCED) begin
              operator <= OP_FORCED;
            end
          end
          CMD_MANUAL: begin
            if (request_now <= REQ_MANUAL) begin
              operator <= OP_MANUAL;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // selected path
  always_comb begin
    case (request_now)
      REQ_LOCKOUT,
      REQ_SF_PROT: active_next = 1'b0;
      REQ_FORCED,
      REQ_SF_WORK,
      REQ_MANUAL,
      REQ_WTR:     active_next = 1'b1;
      REQ_SD:      active_next = ~sd_protection;
      default:     active_next = revertive ? 1'b0 : active;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= REQ_NONE;
      active  <= 1'b0;
    end else begin
      request <= request_now;
      active  <= active_next;
    end
  end

endmodule
