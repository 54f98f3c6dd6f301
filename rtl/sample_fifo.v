// ============================================================================
// sample_fifo.v              Sample clock to core clock FIFO
// ============================================================================

module sample_fifo (
  input         write_clk,
  input         write_rst_n,
  input         write_enable,
  input  [19:0] write_data,
  output        overflow,

  input         clk,
  input         rst_n,
  input         discard,
  input         read,
  output [19:0] read_data,
  output        read_valid
);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  reg  [19:0] storage [0:7];
  reg  [3:0]  write_binary;
  reg  [3:0]  write_gray;
  reg         overflow_flag;
  wire [3:0]  read_gray_sync;

  wire [3:0] write_binary_next = write_binary + 4'd1;
  wire [3:0] write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  wire       full              = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary  <= 4'd0;
      write_gray    <= 4'd0;
      overflow_flag <= 1'b0;
    end else if (write_enable) begin
      if (full) begin
        overflow_flag <= 1'b1;
      end else begin
        write_binary <= write_binary_next;
        write_gray   <= write_gray_next;
      end
    end
  end

  // Storage
  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_word
      always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n)
          storage[word] <= 20'd0;
        else if (write_enable && !full && write_binary[2:0] == word)
          storage[word] <= write_data;
      end
    end
  endgenerate

  assign overflow = overflow_flag;

  // --------------------------------------------------------------------------
  // Pointer synchronizers
  // --------------------------------------------------------------------------

  wire [3:0] write_gray_sync;
  reg  [3:0] read_binary;
  reg  [3:0] read_gray;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_sync
      sync_bit u_write_pointer_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_sync[bit_index])
      );

      sync_bit u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray[bit_index]),
        .q     (read_gray_sync[bit_index])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  wire [3:0] read_binary_next = read_binary + 4'd1;
  wire [3:0] read_gray_next   = read_binary_next ^ (read_binary_next >> 1);
  wire       not_empty        = (read_gray != write_gray_sync);

  // Gray to binary of the synchronized write pointer
  wire [3:0] write_binary_sync;
  assign write_binary_sync[3] = write_gray_sync[3];
  assign write_binary_sync[2] = write_binary_sync[3] ^ write_gray_sync[2];
  assign write_binary_sync[1] = write_binary_sync[2] ^ write_gray_sync[1];
  assign write_binary_sync[0] = write_binary_sync[1] ^ write_gray_sync[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (discard) begin
      read_binary <= write_binary_sync;
      read_gray   <= write_gray_sync;
    end else if (read && not_empty) begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
    end
  end

  assign read_valid = not_empty & ~discard;
  assign read_data  = storage[read_binary[2:0]];

endmodule
