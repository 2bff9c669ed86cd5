// Issue throttle from the memory controller's pressure level.
module l1pf_throttle (
  input  logic       clk,
  input  logic       core_reset,

  input  logic [1:0] mc_pressure,
  input  logic       ctrl_throttle_en,
  input  logic       take,              // T6 took a request in this cycle
  output logic       throttle_open,
  output logic [1:0] pressure_level
);

  localparam logic [3:0] SINCE_MAX = 4'd15;

  // PRESSURE REGISTER
  // No reset: the level in force after a core reset is the memory controller's, not a reset value.
  always_ff @(posedge clk) begin
    pressure_level <= mc_pressure;
  end

  // CYCLES SINCE THE LAST TAKE
  logic [3:0] since_take;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      since_take <= SINCE_MAX;
    end else if (take) begin
      since_take <= 4'd0;
    end else if (since_take != SINCE_MAX) begin
      since_take <= since_take + 4'd1;
    end
  end

  // GATE
  logic allow;

  always_comb begin
    case (pressure_level)
      2'd0:    allow = 1'b1;
      2'd1:    allow = (since_take >= 4'd3);
      2'd2:    allow = (since_take == SINCE_MAX);
      default: allow = 1'b0;
    endcase
  end

  assign throttle_open = ~ctrl_throttle_en | allow;

endmodule
