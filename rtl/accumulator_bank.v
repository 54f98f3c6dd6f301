// ============================================================================
// accumulator_bank.v         Leaky accumulator read-add-write and clear sweep
// ============================================================================

module accumulator_bank (
  input         clk,
  input         rst_n,

  input         sweep_start,
  output        sweeping,

  input         update_valid,
  input  [9:0]  update_position,
  input  [11:0] update_magnitude,

  output        result_valid,
  output [9:0]  result_position,
  output [15:0] result_value,

  output        ram_enable,
  output        ram_write,
  output [8:0]  ram_address,
  output [31:0] ram_write_data,
  output [31:0] ram_write_mask,
  input  [31:0] ram_read_data
);

  localparam [8:0] LAST_WORD = 9'd415;

  reg         sweep_active;
  reg  [8:0]  sweep_address;

  reg         read_pending;
  reg  [9:0]  read_position;
  reg  [11:0] read_magnitude;

  reg         write_pending;
  reg  [9:0]  write_position;
  reg  [11:0] write_magnitude;
  reg  [31:0] read_word;

  reg         result_valid_reg;
  reg  [9:0]  result_position_reg;
  reg  [15:0] result_value_reg;

  // --------------------------------------------------------------------------
  // Clear sweep
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_address <= 9'd0;
    end else if (sweep_start) begin
      sweep_active  <= 1'b1;
      sweep_address <= 9'd0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == LAST_WORD)
        sweep_active <= 1'b0;
    end
  end

  assign sweeping = sweep_active;

  // --------------------------------------------------------------------------
  // Read, add, write
  // --------------------------------------------------------------------------

  // Updates in flight are dropped by a sweep start
  wire write_go = write_pending & ~sweep_start;
  wire accept   = update_valid & ~sweep_active & ~sweep_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_position   <= 10'd0;
      read_magnitude  <= 12'd0;
      write_pending   <= 1'b0;
      write_position  <= 10'd0;
      write_magnitude <= 12'd0;
    end else begin
      read_pending    <= accept;
      read_position   <= update_position;
      read_magnitude  <= update_magnitude;
      write_pending   <= read_pending & ~sweep_start;
      write_position  <= read_position;
      write_magnitude <= read_magnitude;
    end
  end

  // SRAM output register, nothing may sit in front of it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_word <= 32'd0;
    else
      read_word <= ram_read_data;
  end

  // Leaky update. From a cleared word it never passes 16 x 4095 = 65,520,
  // and from any 16-bit value it cannot overflow, so no limit is applied.
  wire [15:0] accumulator = write_position[0] ? read_word[31:16] : read_word[15:0];
  wire [15:0] leaked      = accumulator - {4'd0, accumulator[15:4]};
  wire [15:0] sum         = leaked + {4'd0, write_magnitude};

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  assign ram_enable     = sweep_active | write_go | accept;
  assign ram_write      = sweep_active | write_pending;
  assign ram_address    = sweep_active  ? sweep_address :
                          write_pending ? write_position[9:1] :
                                          update_position[9:1];
  assign ram_write_data = sweep_active ? 32'd0 : {sum, sum};
  assign ram_write_mask = sweep_active      ? 32'hFFFF_FFFF :
                          write_position[0] ? 32'hFFFF_0000 :
                                              32'h0000_FFFF;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_reg    <= 1'b0;
      result_position_reg <= 10'd0;
      result_value_reg    <= 16'd0;
    end else begin
      result_valid_reg <= write_go;
      if (write_go) begin
        result_position_reg <= write_position;
        result_value_reg    <= sum;
      end
    end
  end

  assign result_valid    = result_valid_reg;
  assign result_position = result_position_reg;
  assign result_value    = result_value_reg;

endmodule
