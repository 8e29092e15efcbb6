// ============================================================================
// tile_ring_node.sv : ring stage and register access crossing
// ============================================================================

module tile_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [1:0]  acc_status
);

  localparam logic [1:0] TYPE_RESPONSE = 2'b01;
  localparam logic [1:0] TYPE_WRITE    = 2'b10;
  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_RESET  = 2'd1;

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic request;
  logic acknowledge;
  logic ring_reset;
  logic request_sync;
  logic ring_reset_sync;
  logic acknowledge_sync;
  logic clk_running_sync;
  logic clk_reset_seen;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_2ff u_sync_ring_reset (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_sync)
  );

  sync_2ff u_sync_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_2ff u_sync_clk_running (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (clk_running_sync)
  );

  assign clk_reset_seen = ~clk_running_sync;

  // ==========================================================================
  // Ring side: frame parser
  // ==========================================================================

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_WAIT,
    RING_REQUEST,
    RING_BUSY,
    RING_SEND
  } ring_state_t;

  ring_state_t ring_state;
  logic [2:0]  position;
  logic        consume;
  logic        keep;
  logic [1:0]  in_type;
  logic [3:0]  in_hop;
  logic        first_byte;
  logic        take_frame;
  logic        byte_taken;
  logic        frame_end;

  assign in_type    = ring_in_data[7:6];
  assign in_hop     = ring_in_data[3:0];
  assign first_byte = ring_in_valid & (position == 3'd0);
  assign take_frame = first_byte & in_type[1] & (in_hop == 4'd0);
  assign byte_taken = take_frame | (ring_in_valid & (position != 3'd0) & consume);
  assign frame_end  = ring_in_valid & (position == 3'd6) & keep;

  // Byte position, and whether this node executes the frame. A request for
  // this node that arrives while it still serves another one is taken off
  // the ring but not stored, so the held access stays intact. The master
  // never sends one, since it keeps one transaction outstanding.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 3'd0;
      consume  <= 1'b0;
      keep     <= 1'b0;
    end else if (ring_in_valid) begin
      if (position == 3'd6) begin
        position <= 3'd0;
      end else begin
        position <= position + 3'd1;
      end
      if (first_byte) begin
        consume <= take_frame;
        keep    <= take_frame & (ring_state == RING_IDLE);
      end
    end
  end

  // ==========================================================================
  // Ring side: access sequence
  // ==========================================================================

  logic        frame_write;
  logic [15:0] frame_addr;
  logic [31:0] frame_data;
  logic [1:0]  response_status;
  logic [2:0]  send_count;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_data;
  logic [1:0]  clk_status;
  logic [31:0] clk_rdata;
  logic        launch;
  logic        answered;
  logic        refuse;

  assign launch   = ring_rst_n & (ring_state == RING_WAIT) & ~clk_reset_seen & (acknowledge_sync == request);
  assign answered = ring_rst_n & (ring_state == RING_BUSY) & (acknowledge_sync == request);
  assign refuse   = ring_rst_n & (ring_state == RING_WAIT) & clk_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      send_count <= 3'd0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (frame_end) begin
            ring_state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (refuse) begin
            ring_state <= RING_SEND;
          end else if (launch) begin
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          ring_state <= RING_BUSY;
        end
        RING_BUSY: begin
          if (answered) begin
            ring_state <= RING_SEND;
          end
        end
        RING_SEND: begin
          if (send_count == 3'd6) begin
            send_count <= 3'd0;
            ring_state <= RING_IDLE;
          end else begin
            send_count <= send_count + 3'd1;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Frame and held access registers carry no reset. The held copy is loaded
  // one ring_clk cycle before the request toggles, so it is stable well before
  // the clk side can see the toggle.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n & ring_in_valid & keep) begin
      case (position)
        3'd1:    frame_addr[15:8]  <= ring_in_data;
        3'd2:    frame_addr[7:0]   <= ring_in_data;
        3'd3:    frame_data[7:0]   <= ring_in_data;
        3'd4:    frame_data[15:8]  <= ring_in_data;
        3'd5:    frame_data[23:16] <= ring_in_data;
        3'd6:    frame_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end
    if (ring_rst_n & take_frame & (ring_state == RING_IDLE)) begin
      frame_write <= in_type == TYPE_WRITE;
    end

    if (refuse) begin
      response_status <= STATUS_RESET;
      frame_data      <= 32'd0;
    end else if (answered) begin
      response_status <= clk_status;
      if (!frame_write && clk_status == STATUS_OK) begin
        frame_data <= clk_rdata;
      end else begin
        frame_data <= 32'd0;
      end
    end

    if (launch) begin
      hold_write <= frame_write;
      hold_addr  <= frame_addr;
      hold_data  <= frame_data;
    end
  end

  // Request toggle. While ring_rst_n is low it holds, so an access already
  // handed over is answered into the void instead of being withdrawn and seen
  // twice. With both domains in reset it returns to 0, which the clk side
  // then follows.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (clk_reset_seen) begin
        request <= 1'b0;
      end
    end else if (ring_state == RING_REQUEST) begin
      request <= ~request;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n;
  end

  // ==========================================================================
  // Ring side: output stage
  // ==========================================================================

  logic [7:0] send_byte;
  logic [7:0] forward_byte;

  always_comb begin
    case (send_count)
      3'd0:    send_byte = {TYPE_RESPONSE, response_status, 4'd0};
      3'd1:    send_byte = frame_addr[15:8];
      3'd2:    send_byte = frame_addr[7:0];
      3'd3:    send_byte = frame_data[7:0];
      3'd4:    send_byte = frame_data[15:8];
      3'd5:    send_byte = frame_data[23:16];
      default: send_byte = frame_data[31:24];
    endcase
  end

  always_comb begin
    forward_byte = ring_in_data;
    if (first_byte & in_type[1]) begin
      forward_byte[3:0] = in_hop - 4'd1;
    end
  end

  // A response has the ring to itself, since one transaction is outstanding.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_state == RING_SEND) | (ring_in_valid & ~byte_taken);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_SEND) begin
      ring_out_data <= send_byte;
    end else if (ring_in_valid) begin
      ring_out_data <= forward_byte;
    end
  end

  // ==========================================================================
  // Clk side
  // ==========================================================================

  logic clk_busy;
  logic pending;
  logic follow;
  logic capture;
  logic finish;

  // While rst_n is low, or while the ring side is in reset, the acknowledge
  // follows the request without performing it, and any change answers with
  // status 1. A follow during rst_n never replays the last access.
  assign pending = request_sync != acknowledge;
  assign follow  = ~rst_n | (~clk_busy & ring_reset_sync);
  assign capture = rst_n & ~clk_busy & ~ring_reset_sync & pending;
  assign finish  = rst_n & clk_busy & acc_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_busy  <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= capture;
      if (capture) begin
        clk_busy <= 1'b1;
      end else if (finish) begin
        clk_busy <= 1'b0;
      end
    end
  end

  // Acknowledge takes the synchronized request rather than toggling, so a
  // request that changed back meanwhile is not taken for a new one.
  always_ff @(posedge clk) begin
    if (follow | finish) begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      acc_write <= hold_write;
      acc_addr  <= hold_addr;
      acc_wdata <= hold_data;
    end
  end

  always_ff @(posedge clk) begin
    if (follow) begin
      if (pending) begin
        clk_status <= STATUS_RESET;
      end
    end else if (finish) begin
      clk_status <= acc_status;
      clk_rdata  <= acc_rdata;
    end
  end

endmodule
