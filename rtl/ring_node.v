// ============================================================================
// ring_node.v                Register ring node and ring side of handshake
// ============================================================================

module ring_node (
  input         clk,
  input         rst_n,
  input         core_rst_n,

  input  [7:0]  ring_in_data,
  input         ring_in_valid,
  output [7:0]  ring_out_data,
  output        ring_out_valid,

  output        request_toggle,
  output        request_write,
  output [6:0]  request_address,
  output [15:0] request_data,
  input         acknowledge,
  input  [15:0] read_data
);

  localparam [1:0] RUN_NONE    = 2'd0;
  localparam [1:0] RUN_FORWARD = 2'd1;
  localparam [1:0] RUN_TAKE    = 2'd2;
  localparam [1:0] RUN_DISCARD = 2'd3;

  localparam [2:0] ACCESS_IDLE    = 3'd0;
  localparam [2:0] ACCESS_ISSUE   = 3'd1;
  localparam [2:0] ACCESS_WAIT    = 3'd2;
  localparam [2:0] ACCESS_RESPOND = 3'd3;
  localparam [2:0] ACCESS_SEND    = 3'd4;
  localparam [2:0] ACCESS_GAP     = 3'd5;

  // --------------------------------------------------------------------------
  // Synchronous clear of the parser
  // --------------------------------------------------------------------------

  // Plain flops: the parser must see the ring reset only at a clock edge, so
  // that the held request is never loaded in part.
  reg run_stage;
  reg run_enable;

  always @(posedge clk) begin
    run_stage  <= rst_n;
    run_enable <= run_stage;
  end

  // --------------------------------------------------------------------------
  // Core state seen from the ring
  // --------------------------------------------------------------------------

  // core_rst_n is the port itself, asynchronous to this clock. Every
  // decision of the access sequence and the clear of the handshake use
  // core_ready alone, so that a core reset near an edge cannot split one
  // decision between flops. No reset, as for the acknowledge below.
  wire core_ready;

  sync_bit u_core_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  // No reset: the acknowledge is held by the core through its reset, and a
  // clear here would make handshake_free rise between clock edges.
  wire acknowledge_sync;

  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Parser and access state
  // --------------------------------------------------------------------------

  reg [1:0]  run_mode;
  reg        armed;
  reg [2:0]  byte_count;
  reg        command_write;
  reg [6:0]  command_address;
  reg [15:0] command_data;

  reg [2:0]  access_state;
  reg [1:0]  send_count;
  reg        response_status;
  reg [15:0] response_data;

  reg        toggle_reg;
  reg        held_write;
  reg [6:0]  held_address;
  reg [15:0] held_data;

  reg        out_valid;
  reg [7:0]  out_data;
  reg        out_busy;

  wire        header         = armed & ring_in_valid & (run_mode == RUN_NONE);
  wire        hop_zero       = (ring_in_data[6:0] == 7'd0);
  wire        sending        = (access_state == ACCESS_SEND) | (access_state == ACCESS_GAP);
  wire        long_enough    = (byte_count >= 3'd2) & (~command_write | (byte_count == 3'd4));
  wire        run_end        = ~ring_in_valid & (run_mode == RUN_TAKE);
  wire        handshake_free = (acknowledge_sync == toggle_reg);
  wire        issue          = run_enable & (access_state == ACCESS_ISSUE) & core_ready & handshake_free;
  wire        start_response = (access_state == ACCESS_RESPOND) & ~out_busy & ~ring_in_valid;
  wire        forward_header = header & ~sending & (ring_in_data[7] | ~hop_zero);
  wire        forward_byte   = ring_in_valid & (run_mode == RUN_FORWARD);
  wire [7:0]  header_out     = ring_in_data[7] ? ring_in_data : ring_in_data - 8'd1;
  wire [15:0] refused_data   = command_write ? command_data : 16'd0;

  // Run parser; while held clear it only notes an idle port, so a run that
  // is already under way when the clear ends is ignored to its end
  always @(posedge clk) begin
    if (!run_enable) begin
      run_mode   <= RUN_NONE;
      armed      <= ~ring_in_valid;
      byte_count <= 3'd0;
    end else if (!ring_in_valid) begin
      run_mode <= RUN_NONE;
      armed    <= 1'b1;
    end else if (header) begin
      byte_count <= 3'd1;
      if (sending)
        run_mode <= RUN_DISCARD;
      else if (ring_in_data[7] || !hop_zero)
        run_mode <= RUN_FORWARD;
      else if (access_state == ACCESS_IDLE)
        run_mode <= RUN_TAKE;
      else
        run_mode <= RUN_DISCARD;
    end else if (run_mode == RUN_TAKE && byte_count != 3'd4) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // Command fields
  always @(posedge clk) begin
    if (!run_enable) begin
      command_write   <= 1'b0;
      command_address <= 7'd0;
      command_data    <= 16'd0;
    end else if (ring_in_valid && run_mode == RUN_TAKE) begin
      if (byte_count == 3'd1) begin
        command_write   <= ring_in_data[7];
        command_address <= ring_in_data[6:0];
      end
      if (byte_count == 3'd2)
        command_data[15:8] <= ring_in_data;
      if (byte_count == 3'd3)
        command_data[7:0] <= ring_in_data;
    end
  end

  // Access sequence
  always @(posedge clk) begin
    if (!run_enable) begin
      access_state    <= ACCESS_IDLE;
      send_count      <= 2'd0;
      response_status <= 1'b0;
      response_data   <= 16'd0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (run_end && long_enough)
            access_state <= ACCESS_ISSUE;
        end
        ACCESS_ISSUE: begin
          if (!core_ready) begin
            response_status <= 1'b1;
            response_data   <= refused_data;
            access_state    <= ACCESS_RESPOND;
          end else if (handshake_free) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (!core_ready) begin
            response_status <= 1'b1;
            response_data   <= refused_data;
            access_state    <= ACCESS_RESPOND;
          end else if (handshake_free) begin
            response_status <= 1'b0;
            response_data   <= command_write ? command_data : read_data;
            access_state    <= ACCESS_RESPOND;
          end
        end
        // A core reset seen before byte 0 is loaded still refuses the access
        ACCESS_RESPOND: begin
          if (!core_ready) begin
            response_status <= 1'b1;
            response_data   <= refused_data;
          end
          if (start_response) begin
            send_count   <= 2'd1;
            access_state <= ACCESS_SEND;
          end
        end
        ACCESS_SEND: begin
          send_count <= send_count + 2'd1;
          if (send_count == 2'd3)
            access_state <= ACCESS_GAP;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Handshake, cleared by the core reset only
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!core_ready) begin
      toggle_reg   <= 1'b0;
      held_write   <= 1'b0;
      held_address <= 7'd0;
      held_data    <= 16'd0;
    end else if (issue) begin
      toggle_reg   <= ~toggle_reg;
      held_write   <= command_write;
      held_address <= command_address;
      held_data    <= command_data;
    end
  end

  assign request_toggle  = toggle_reg;
  assign request_write   = held_write;
  assign request_address = held_address;
  assign request_data    = held_data;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  reg [7:0] response_byte;

  always @(*) begin
    case (send_count)
      2'd1:    response_byte = {command_write, command_address};
      2'd2:    response_byte = response_data[15:8];
      default: response_byte = response_data[7:0];
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else if (!run_enable) begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end else if (start_response) begin
      out_valid <= 1'b1;
      out_data  <= {7'b1000000, response_status | ~core_ready};
    end else if (access_state == ACCESS_SEND) begin
      out_valid <= 1'b1;
      out_data  <= response_byte;
    end else if (forward_header) begin
      out_valid <= 1'b1;
      out_data  <= header_out;
    end else if (forward_byte) begin
      out_valid <= 1'b1;
      out_data  <= ring_in_data;
    end else begin
      out_valid <= 1'b0;
      out_data  <= 8'd0;
    end
  end

  // Copy of out_valid for the access sequence. It has no asynchronous clear,
  // so that a ring reset reaches start_response only at a clock edge.
  always @(posedge clk) begin
    if (!run_enable)
      out_busy <= 1'b0;
    else
      out_busy <= start_response | (access_state == ACCESS_SEND) | forward_header | forward_byte;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data  = out_data;

endmodule
