// Ring node: byte forwarding with response substitution, frame parser and the ring side of the access handshake.
module ptk_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // HANDSHAKE TO THE CORE DOMAIN
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,      // raw from the core domain
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        response_busy
);

  localparam logic [5:0] NODE_ADDRESS = 6'h15;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ = 2'd2;

  logic        acknowledge_sync;

  // Parser
  logic        armed;          // a gap has been seen since reset
  logic        last_valid;
  logic [3:0]  byte_index;     // saturates at 8
  logic        for_node;
  logic [1:0]  command;
  logic [15:0] address_staged;
  logic [31:0] data_staged;
  logic        frame_end;
  logic        start;

  // Response
  logic [31:0] read_data;
  logic        done;
  logic        error;
  logic        busy;
  logic [4:0]  sequence_count;
  logic [39:0] reply;          // data and status of the frame passing now
  logic        reply_running;  // that status showed an access still running
  logic        substitute;
  logic [7:0]  reply_byte;

  // ACKNOWLEDGE SYNCHRONIZER
  // It comes out of reset high, so no request starts before the core's acknowledge has
  // been seen low.
  ptk_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // FORWARDING STAGE
  // No reset here: frames for other nodes must pass while this node is in reset.
  assign substitute = for_node && (byte_index >= 4'd3) && (byte_index <= 4'd7);

  always_comb begin
    case (byte_index[2:0])
      3'd3:    reply_byte = reply[39:32];
      3'd4:    reply_byte = reply[31:24];
      3'd5:    reply_byte = reply[23:16];
      3'd6:    reply_byte = reply[15:8];
      default: reply_byte = reply[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= (ring_in_valid && substitute) ? reply_byte : ring_in_data;
  end

  // FRAME PARSER
  // After reset the parser waits for a gap, so it never picks up the middle of a frame.
  // A command is dropped when its own frame showed the previous access still running, even if
  // that access has completed since, so that its response is not overwritten unseen.
  assign frame_end = last_valid && !ring_in_valid;
  assign start = frame_end && for_node && (byte_index == 4'd8)
                 && ((command == CMD_WRITE) || (command == CMD_READ))
                 && !reply_running && !request && !acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      last_valid <= 1'b0;
      byte_index <= '0;
      for_node <= 1'b0;
      command <= '0;
      address_staged <= '0;
      data_staged <= '0;
      reply <= '0;
      reply_running <= 1'b0;
    end else begin
      last_valid <= ring_in_valid && armed;
      if (!ring_in_valid) begin
        armed <= 1'b1;
        byte_index <= '0;
        if (!last_valid) begin
          for_node <= 1'b0;
        end
      end else if (armed) begin
        if (byte_index != 4'd8) begin
          byte_index <= byte_index + 1'b1;
        end
        case (byte_index)
          4'd0: begin
            for_node <= (ring_in_data[7:2] == NODE_ADDRESS);
            command <= ring_in_data[1:0];
            reply <= {read_data, done, error, busy, sequence_count};
            reply_running <= request;
          end
          4'd1: address_staged[15:8] <= ring_in_data;
          4'd2: address_staged[7:0] <= ring_in_data;
          4'd3: data_staged[31:24] <= ring_in_data;
          4'd4: data_staged[23:16] <= ring_in_data;
          4'd5: data_staged[15:8] <= ring_in_data;
          4'd6: data_staged[7:0] <= ring_in_data;
          default: ;
        endcase
      end
    end
  end

  // HELD ACCESS
  // No reset on the held command, address and data: an access in flight when the ring
  // reset arrives still completes in the core domain, which may be reading them.
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= (command == CMD_WRITE);
      request_address <= address_staged;
      request_data <= data_staged;
    end
  end

  // REQUEST AND RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      read_data <= '0;
      done <= 1'b0;
      error <= 1'b0;
      busy <= 1'b0;
      sequence_count <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
        read_data <= '0;
        done <= 1'b0;
        error <= 1'b0;
        busy <= 1'b0;
        sequence_count <= sequence_count + 1'b1;
      end else if (request && acknowledge_sync) begin
        request <= 1'b0;
        read_data <= response_data;
        done <= 1'b1;
        error <= response_error;
        busy <= response_busy;
      end
    end
  end

endmodule
