// Host output link: reads report words from the FIFO and sends the bytes of each report, skipping the padding.
module brx_host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,             // BIST quiesce request, already synchronized to clk
  output logic        hold_ack,
  input  logic        rd_avail,
  output logic        rd_pop,
  input  logic [31:0] rd_data,
  output logic        ho_valid,
  output logic [7:0]  ho_data,
  input  logic        ho_ready
);

  // rd_data arrives two cycles after the pop and stays until the next pop, so it serves as the second word buffer
  logic        fetch1;
  logic        fetch2;
  logic        next_ready;
  logic [31:0] word;
  logic        word_valid;
  logic [1:0]  lane;                   // byte of word to send next, 0 in bits 31:24
  logic        report_start;           // next byte is the START of a report
  logic [5:0]  bytes_left;             // bytes of the report still to send after this one
  logic        load;
  logic        last_byte;
  logic        word_done;
  logic        move;
  logic [7:0]  lane_byte;

  always_comb begin
    case (lane)
      2'd0:    lane_byte = word[31:24];
      2'd1:    lane_byte = word[23:16];
      2'd2:    lane_byte = word[15:8];
      default: lane_byte = word[7:0];
    endcase
  end

  assign load      = word_valid && (!ho_valid || ho_ready);
  assign last_byte = !report_start && bytes_left == 6'd1;
  assign word_done = load && (last_byte || lane == 2'd3);
  assign move      = next_ready && (!word_valid || word_done);
  // A word is popped only once the buffer is empty, not on the cycle that empties it. ho_ready then
  // reaches no register behind the port-B clock switch, whose clock comes later than the port's,
  // and a word still lasts exactly the two fetch cycles and the cycle that sets next_ready.
  assign rd_pop    = rd_avail && !fetch1 && !fetch2 && !next_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch1       <= 1'b0;
      fetch2       <= 1'b0;
      next_ready   <= 1'b0;
      word_valid   <= 1'b0;
      lane         <= 2'd0;
      report_start <= 1'b1;
      bytes_left   <= 6'd0;
      ho_valid     <= 1'b0;
      ho_data      <= 8'h00;
      hold_ack     <= 1'b0;
    end else begin
      fetch1 <= rd_pop;
      fetch2 <= fetch1;

      if (fetch2) begin
        next_ready <= 1'b1;
      end else if (move) begin
        next_ready <= 1'b0;
      end

      if (move) begin
        word_valid <= 1'b1;
      end else if (word_done) begin
        word_valid <= 1'b0;
      end

      if (load) begin
        ho_data      <= lane_byte;
        lane         <= word_done ? 2'd0 : lane + 2'd1;
        report_start <= last_byte;
        bytes_left   <= report_start ? word[13:8] + 6'd3 : bytes_left - 6'd1;
      end

      if (load) begin
        ho_valid <= 1'b1;
      end else if (ho_ready) begin
        ho_valid <= 1'b0;
      end

      hold_ack <= hold && !rd_avail && !fetch1 && !fetch2 && !next_ready && !word_valid && !ho_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      word <= rd_data;
    end
  end

endmodule
