module snook_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        request,
  output logic        held_write,
  output logic [7:0]  held_address,
  output logic [15:0] held_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        acknowledge_sync;
  logic        take;
  logic        capture;
  logic        hold_clk;
  logic        capture_clk;
  logic [15:0] read_value;

  // the acknowledge starts high after a reset, and no request is taken until
  // the core has dropped the acknowledge of a request cut off by the reset
  snook_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // handshake
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (reg_req && !acknowledge_sync) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (acknowledge_sync) begin
          state_next = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!reg_req) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      state <= state_next;
      request <= state_next == REQUEST;
      reg_ack <= state_next == ACKNOWLEDGE || state_next == RELEASE;
    end
  end

  // request hold
  assign take = state == IDLE && state_next == REQUEST;

  snook_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= reg_write;
    held_address <= reg_addr;
    held_data <= reg_wdata;
  end

  // read data
  assign capture = state == REQUEST && acknowledge_sync;

  snook_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_value <= held_write ? '0 : read_data;
  end

  assign reg_rdata = reg_ack ? read_value : '0;

endmodule
