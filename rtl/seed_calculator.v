// ============================================================================
// seed_calculator.v          Serial vector angle and early-late balance
// ============================================================================

module seed_calculator (
  input         clk,
  input         rst_n,

  input         start,
  input  [11:0] start_x,
  input  [11:0] start_y,
  input  [11:0] early,
  input  [11:0] late,

  output        busy,
  output        done,
  output [15:0] phase,
  output [7:0]  timing
);

  localparam [2:0]  LAST_STEP = 3'd7;
  localparam [15:0] HALF_TURN = 16'h8000;

  reg         active;
  reg  [2:0]  step;
  reg  [15:0] x;
  reg  [15:0] y;
  reg  [15:0] z;
  reg  [13:0] remainder;
  reg  [12:0] divisor;
  reg  [6:0]  quotient;
  reg         positive;
  reg         saturated;
  reg         zero;
  reg         use_angle;

  // --------------------------------------------------------------------------
  // Operand preparation
  // --------------------------------------------------------------------------

  // Fold the left half-plane by a half turn, then scale by 4 for resolution
  wire        left       = start_x[11];
  wire [12:0] x_extended = {start_x[11], start_x};
  wire [12:0] y_extended = {start_y[11], start_y};
  wire [12:0] x_folded   = left ? 13'd0 - x_extended : x_extended;
  wire [12:0] y_folded   = left ? 13'd0 - y_extended : y_extended;
  wire [12:0] y_absolute = start_y[11] ? 13'd0 - y_extended : y_extended;

  // The angle is kept only when the in-phase part dominates. Beside the sync
  // peak or at a zero input the CORDIC angle is far off, so the seed is 0.
  wire        keep_angle = x_folded > y_absolute;

  wire [12:0] difference = {1'b0, late} - {1'b0, early};
  wire [11:0] distance   = difference[12] ? 12'd0 - difference[11:0] : difference[11:0];
  wire [12:0] total      = {1'b0, late} + {1'b0, early};

  // The gain is 2^11, so seven quotient bits start from 16 times the distance
  wire [15:0] scaled     = {distance, 4'b0000};

  // --------------------------------------------------------------------------
  // Arctangent table, 2^-16 turn
  // --------------------------------------------------------------------------

  reg [15:0] angle;

  always @(*) begin
    case (step)
      3'd0:    angle = 16'd8192;
      3'd1:    angle = 16'd4836;
      3'd2:    angle = 16'd2555;
      3'd3:    angle = 16'd1297;
      3'd4:    angle = 16'd651;
      3'd5:    angle = 16'd326;
      3'd6:    angle = 16'd163;
      default: angle = 16'd81;
    endcase
  end

  // --------------------------------------------------------------------------
  // One rotation and one quotient bit per cycle
  // --------------------------------------------------------------------------

  wire [15:0] y_shifted = $signed(y) >>> step;
  wire [15:0] x_shifted = $signed(x) >>> step;
  wire [15:0] x_next    = y[15] ? x - y_shifted : x + y_shifted;
  wire [15:0] y_next    = y[15] ? y + x_shifted : y - x_shifted;
  wire [15:0] z_next    = y[15] ? z - angle : z + angle;

  wire [14:0] trial          = {remainder, 1'b0};
  wire        quotient_bit   = trial >= {2'b00, divisor};
  wire [13:0] remainder_next = quotient_bit ? trial[13:0] - {1'b0, divisor} : trial[13:0];

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      step      <= 3'd0;
      x         <= 16'd0;
      y         <= 16'd0;
      z         <= 16'd0;
      remainder <= 14'd0;
      divisor   <= 13'd0;
      quotient  <= 7'd0;
      positive  <= 1'b0;
      saturated <= 1'b0;
      zero      <= 1'b0;
      use_angle <= 1'b0;
    end else if (start && !active) begin
      active    <= 1'b1;
      step      <= 3'd0;
      x         <= {x_folded[12], x_folded, 2'b00};
      y         <= {y_folded[12], y_folded, 2'b00};
      z         <= left ? HALF_TURN : 16'd0;
      remainder <= scaled[13:0];
      divisor   <= total;
      quotient  <= 7'd0;
      positive  <= ~difference[12];
      saturated <= scaled >= {3'b000, total};
      zero      <= distance == 12'd0;
      use_angle <= keep_angle;
    end else if (active) begin
      step <= step + 3'd1;
      x    <= x_next;
      y    <= y_next;
      z    <= z_next;
      remainder <= remainder_next;
      quotient  <= {quotient[5:0], quotient_bit};
      if (step == LAST_STEP)
        active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  wire [6:0] size        = saturated ? 7'd127 : quotient;
  wire [7:0] signed_size = positive ? {1'b0, size} : 8'd0 - {1'b0, size};

  assign busy   = active;
  assign done   = active & (step == LAST_STEP);
  assign phase  = use_angle ? z_next : 16'd0;
  assign timing = zero ? 8'd0 : signed_size;

endmodule
