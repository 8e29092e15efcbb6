// ============================================================================
// tile_bufmgr_send.sv : send engine from a buffer to the router
// ============================================================================

module tile_bufmgr_send (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [4:0]  start_stream,
  input  logic [2:0]  start_buffer,
  input  logic [9:0]  start_words,
  input  logic [26:0] start_header,
  output logic        busy,

  output logic [2:0]  buffer,
  output logic        read_request,
  input  logic        read_taken,
  input  logic [63:0] read_data,

  output logic [33:0] out_flit,
  output logic        out_valid,
  input  logic        out_credit
);

  localparam logic [2:0] CREDITS = 3'd6;

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic        head_pending;
  logic [4:0]  stream;
  logic [26:0] header;
  logic        header_only;
  logic [9:0]  reads_left;
  logic [10:0] flits_left;

  // ==========================================================================
  // Word queue
  // ==========================================================================

  logic [1:0][63:0] word;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       queued;
  logic             in_flight;
  logic             half;

  assign read_request = busy & (reads_left != '0) & ({1'b0, in_flight} + queued < 2'd2);

  always_ff @(posedge clk) begin
    if (in_flight)
      word[write_slot] <= read_data;
  end

  // ==========================================================================
  // Flit output
  // ==========================================================================

  logic [2:0] credits;
  logic       send_head;
  logic       send_data;
  logic       sent;
  logic       last_flit;
  logic [63:0] head_word;
  logic [31:0] data_half;

  assign send_head = busy & head_pending & (credits != '0);
  assign send_data = busy & ~head_pending & (queued != '0) & (credits != '0);
  assign sent      = send_head | send_data;
  assign last_flit = (flits_left == 11'd1);
  assign head_word = word[read_slot];
  assign data_half = half ? head_word[63:32] : head_word[31:0];

  always_ff @(posedge clk) begin
    if (send_head)
      out_flit <= {1'b1, header_only, header, stream};
    else if (send_data)
      out_flit <= {1'b0, last_flit, data_half};
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      head_pending <= 1'b0;
      reads_left   <= '0;
      flits_left   <= '0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      queued       <= '0;
      in_flight    <= 1'b0;
      half         <= 1'b0;
      credits      <= CREDITS;
      out_valid    <= 1'b0;
    end else begin
      out_valid <= sent;
      credits   <= credits - 3'(sent) + 3'(out_credit);
      in_flight <= read_taken;
      queued    <= queued + 2'(in_flight) - 2'(send_data & half);

      if (in_flight)
        write_slot <= ~write_slot;

      if (start && !busy) begin
        busy         <= 1'b1;
        head_pending <= 1'b1;
        reads_left   <= start_words;
        flits_left   <= {start_words, 1'b0};
        half         <= 1'b0;
      end else begin
        if (read_taken)
          reads_left <= reads_left - 1'b1;
        if (send_head) begin
          head_pending <= 1'b0;
          if (header_only)
            busy <= 1'b0;
        end
        if (send_data) begin
          half       <= ~half;
          flits_left <= flits_left - 1'b1;
          if (half)
            read_slot <= ~read_slot;
          if (last_flit)
            busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      stream      <= start_stream;
      buffer      <= start_buffer;
      header      <= start_header;
      header_only <= (start_words == '0);
    end
  end

endmodule
