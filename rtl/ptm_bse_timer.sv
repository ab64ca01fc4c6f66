// Protection tick timer

module ptm_bse_timer #(
  parameter int LIMIT_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   stop,
  input  logic [27:0]            tick,
  input  logic [LIMIT_WIDTH-1:0] limit,
  output logic                   running,
  output logic                   expired
);

  logic [27:0]            cycles;
  logic [LIMIT_WIDTH-1:0] ticks;
  logic                   tick_end;
  logic                   limit_reached;

  // A TICK written below the count ends the tick in progress at once.
  assign tick_end      = (cycles >= tick);
  assign limit_reached = (ticks >= limit);

  // count cycles per tick, then ticks up to the limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      expired <= 1'b0;
      cycles  <= '0;
      ticks   <= '0;
    end else begin
      expired <= 1'b0;
      if (stop) begin
        running <= 1'b0;
      end else if (start) begin
        running <= 1'b1;
        cycles  <= '0;
        ticks   <= '0;
      end else if (running) begin
        if (limit_reached) begin
          running <= 1'b0;
          expired <= 1'b1;
        end else if (tick_end) begin
          cycles <= '0;
          ticks  <= ticks + 1'b1;
        end else begin
          cycles <= cycles + 1'b1;
        end
      end
    end
  end

endmodule
