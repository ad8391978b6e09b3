// Core side of the ring request and acknowledge handshake.
module ptk_ring_handshake (
  input  logic        clk,
  input  logic        rst_n,            // asserted only while both core and ring are in reset
  input  logic        core_running,     // core reset released

  // FROM THE RING NODE, held while the request is high
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        response_busy,

  // TO THE REGISTER FILE
  output logic        access_valid,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error,
  input  logic        access_busy
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HOLD
  } state_t;

  state_t state;
  logic   request_sync;

  ptk_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access_valid = (state == IDLE) && request_sync && core_running;

  // HANDSHAKE
  // This logic stays out of reset while only the core is in reset, so an access then
  // still gets its answer, with the error bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
      response_busy <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            if (core_running) begin
              state <= WAIT;
            end else begin
              state <= HOLD;
              acknowledge <= 1'b1;
              response_data <= '0;
              response_error <= 1'b1;
              response_busy <= 1'b0;
            end
          end
        end

        // The register file answers every access it has taken, also one that a core reset
        // cuts off, so the wait ends only on its answer.
        WAIT: begin
          if (access_done) begin
            state <= HOLD;
            acknowledge <= 1'b1;
            response_data <= access_read_data;
            response_error <= access_error;
            response_busy <= access_busy;
          end
        end

        HOLD: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
