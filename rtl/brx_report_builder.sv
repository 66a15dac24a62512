// Report builder: frames NOTICE, BIST, STATUS and BURST reports and writes them whole into the report FIFO.
module brx_report_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_up,          // host link out of reset, changes on clk edges only
  input  logic        notice_rst_n,     // host reset alone, asserted asynchronously
  input  logic        report_hold,
  output logic        report_quiet,

  output logic        wr_valid,
  output logic [1:0]  wr_lane,
  output logic [7:0]  wr_byte,
  input  logic [8:0]  wr_free,

  input  logic        status_req,
  input  logic [7:0]  status_addr,
  input  logic [4:0]  status_count,
  output logic        status_ack,
  output logic [7:0]  reg_read_addr,
  input  logic [7:0]  reg_read_data,
  output logic        sample_snapshot,

  input  logic        bist_done,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [3:0]  res_channel,
  input  logic [7:0]  res_len,
  input  logic [9:0]  res_info,
  input  logic        res_crc_ok,
  input  logic        res_byte_valid,
  output logic        res_byte_ready,
  input  logic [7:0]  res_byte,

  output logic        rec_rd_valid,
  input  logic        rec_rd_ready,
  output logic [3:0]  rec_rd_channel,
  input  logic        rec_rd_data_valid,
  input  logic [47:0] rec_rd_data,

  output logic        ev_burst,
  output logic        ev_report_lost
);

  typedef enum logic [1:0] {
    NOTICE = 2'd0,
    BURST  = 2'd1,
    STATUS = 2'd2,
    BIST   = 2'd3
  } kind_t;

  // PENDING REPORTS
  logic notice_core;
  logic notice_host;
  logic host_cause;                    // a host reset has not yet been reported
  logic host_cause_seen;
  logic host_cause_sent;
  logic bist_pending;

  // REPORT IN PROGRESS
  logic        busy;
  kind_t       kind;
  logic [5:0]  length;                 // LEN byte of the report
  logic [5:0]  index;                  // byte within the report, padding included
  logic [7:0]  sum;                    // bytes 1 to index - 2
  logic [7:0]  last_byte;              // byte index - 1
  logic        lost;                   // the link went down: finish the report without writing it
  logic        burst_open;
  logic        record_requested;
  logic        record_valid;
  logic [47:0] record;

  // CHOICE OF THE NEXT REPORT
  kind_t      pick;
  logic       pick_any;
  logic [5:0] pick_length;
  logic       start;

  always_comb begin
    pick     = BURST;
    pick_any = res_valid;
    if (link_up) begin
      if (notice_core || notice_host) begin
        pick     = NOTICE;
        pick_any = 1'b1;
      end else if (bist_pending) begin
        pick     = BIST;
        pick_any = 1'b1;
      end else if (status_req) begin
        pick     = STATUS;
        pick_any = 1'b1;
      end
    end
  end

  always_comb begin
    case (pick)
      NOTICE:  pick_length = 6'd1;
      BIST:    pick_length = 6'd3;
      STATUS:  pick_length = 6'd1 + {1'b0, status_count};
      default: pick_length = {1'b0, res_len[7:3]} + 6'd8;
    endcase
  end

  // Every report waits for room for the longest one (43 bytes in 11 words). While the link is down a
  // finished burst is taken and dropped, so that the decoder is not held.
  // The next report also waits for the write register to empty, so that wr_free counts every byte.
  logic write_pending;

  assign start = !busy && !write_pending && !report_hold && pick_any && (!link_up || wr_free >= 9'd11);

  assign sample_snapshot = start && pick == STATUS;
  assign res_ready       = start && pick == BURST;

  // BYTE SEQUENCE
  logic [5:0] check_index;
  logic       in_payload;
  logic       data_position;
  logic       record_position;
  logic       wait_record;
  logic       wait_data;
  logic       emit;
  logic       done;
  logic       lost_now;
  logic       notice_written;
  logic [7:0] payload_byte;
  logic [7:0] out_byte;

  assign check_index     = length + 6'd3;
  assign in_payload      = index >= 6'd3 && index < check_index;
  assign data_position   = kind == BURST && index >= 6'd13 && in_payload;
  assign record_position = kind == BURST && index >= 6'd5 && index <= 6'd10;
  assign wait_record     = record_position && !record_valid;
  assign wait_data       = data_position && !res_byte_valid;
  assign emit            = busy && !wait_record && !wait_data;
  assign done            = emit && index[1:0] == 2'd3 && index >= check_index;
  assign lost_now        = lost || !link_up;
  assign notice_written  = done && kind == NOTICE && !lost_now;
  assign res_byte_ready  = busy && data_position;

  // The READ is taken once its last register byte is formed, so that no byte behind it can change
  // a register that its report has still to read
  assign status_ack = emit && kind == STATUS && index == length + 6'd2 && !lost_now;

  always_comb begin
    payload_byte = 8'h00;
    case (kind)
      NOTICE: begin
        payload_byte = {6'd0, notice_host, notice_core};
      end
      // RESULT is bits 2:1 of STATUS, then BIST_FAIL0 and BIST_FAIL1, all through the register read port
      BIST: begin
        payload_byte = index == 6'd3 ? {6'd0, reg_read_data[2:1]} : reg_read_data;
      end
      STATUS: begin
        payload_byte = index == 6'd3 ? reg_read_addr : reg_read_data;
      end
      BURST: begin
        case (index)
          6'd3:    payload_byte = {5'd0, res_info[8], res_info[9], res_crc_ok};
          6'd4:    payload_byte = {4'd0, res_channel};
          6'd5:    payload_byte = record[47:40];
          6'd6:    payload_byte = record[39:32];
          6'd7:    payload_byte = record[31:24];
          6'd8:    payload_byte = record[23:16];
          6'd9:    payload_byte = record[15:8];
          6'd10:   payload_byte = record[7:0];
          6'd11:   payload_byte = res_info[7:0];
          6'd12:   payload_byte = res_len - 8'd16;
          default: payload_byte = res_byte;
        endcase
      end
    endcase
  end

  always_comb begin
    if (index == 6'd0) begin
      out_byte = 8'h5A;
    end else if (index == 6'd1) begin
      out_byte = {6'b100000, kind};
    end else if (index == 6'd2) begin
      out_byte = {2'b00, length};
    end else if (in_payload) begin
      out_byte = payload_byte;
    end else if (index == check_index) begin
      out_byte = sum + last_byte;
    end else begin
      out_byte = 8'h00;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      kind          <= NOTICE;
      length        <= 6'd0;
      index         <= 6'd0;
      sum           <= 8'd0;
      last_byte     <= 8'd0;
      lost          <= 1'b0;
      reg_read_addr <= 8'd0;
    end else begin
      if (start) begin
        busy   <= 1'b1;
        kind   <= pick;
        length <= pick_length;
        index  <= 6'd0;
        lost   <= !link_up;
      end else if (busy) begin
        lost <= lost_now;
      end

      // The check byte adds the last byte late, so that the byte multiplexer and the adder
      // fall in different cycles.
      if (emit) begin
        index     <= index + 6'd1;
        sum       <= index == 6'd0 ? 8'h00 : sum + last_byte;
        last_byte <= index == 6'd0 ? 8'h00 : out_byte;
      end

      if (done) begin
        busy <= 1'b0;
      end

      // Register data arrives a cycle after its address. STATUS sends its ADDR byte first, so the
      // BIST report, which has none, starts its address a byte earlier.
      if (sample_snapshot) begin
        reg_read_addr <= status_addr;
      end else if (start && pick == BIST) begin
        reg_read_addr <= 8'h21;
      end else if (emit && ((kind == STATUS && in_payload) || (kind == BIST && index >= 6'd2))) begin
        reg_read_addr <= reg_read_addr + 8'd1;
      end
    end
  end

  // WRITE REGISTER
  // Bytes go into u_rfifo one lane at a time, a cycle after they are formed: the register keeps the
  // byte multiplexer and the wires to the macro in different cycles. A byte still in the register
  // when the host link goes down is dropped with the rest of its report, since u_rfifo is then reset.
  logic write_clk;

  brx_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= emit && !lost_now;
    end
  end

  always_ff @(posedge write_clk) begin
    wr_lane <= index[1:0];
    wr_byte <= out_byte;
  end

  assign wr_valid = write_pending && link_up;

  assign report_quiet   = !busy && !write_pending;
  assign ev_burst       = done && kind == BURST && !lost_now;
  assign ev_report_lost = done && kind == BURST && lost_now;

  // CHANNEL RECORD
  // The record is fetched as soon as the result is offered, long before its channel can be given a
  // new burst whose header end would overwrite it
  assign burst_open     = res_valid || (busy && kind == BURST);
  assign rec_rd_valid   = burst_open && !record_requested;
  assign rec_rd_channel = res_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_requested <= 1'b0;
      record_valid     <= 1'b0;
    end else if (!burst_open) begin
      record_requested <= 1'b0;
      record_valid     <= 1'b0;
    end else begin
      if (rec_rd_ready) begin
        record_requested <= 1'b1;
      end
      if (rec_rd_data_valid) begin
        record_valid <= 1'b1;
      end
    end
  end

  // PENDING FLAGS
  // A NOTICE or BIST report lost to a host reset stays pending and is written again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_core  <= 1'b1;
      bist_pending <= 1'b0;
    end else begin
      if (notice_written) begin
        notice_core <= 1'b0;
      end
      if (bist_done) begin
        bist_pending <= 1'b1;
      end else if (done && kind == BIST && !lost_now) begin
        bist_pending <= 1'b0;
      end
    end
  end

  // HOST RESET CAUSE
  // The host reset sets its cause bit whatever the core reset does, so overlapping resets give one NOTICE
  // with both. The bit changes between clock edges, so the choice of report reads it through a
  // synchronizer, and a written cause is masked until the synchronizer has seen it clear.
  // The clear comes from a register, so that a core reset can only drop a clear that was due. The NOTICE
  // it belonged to is then lost with the report FIFO, and the cause is rightly written again.
  logic host_cause_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_cause_clear <= 1'b0;
    end else begin
      host_cause_clear <= notice_written && notice_host;
    end
  end

  always_ff @(posedge clk or negedge notice_rst_n) begin
    if (!notice_rst_n) begin
      host_cause <= 1'b1;
    end else if (host_cause_clear) begin
      host_cause <= 1'b0;
    end
  end

  brx_sync u_host_cause_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_cause),
    .q     (host_cause_seen)
  );

  // A new host reset holds link_up low for far longer than the synchronizer, which clears the mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_cause_sent <= 1'b0;
    end else if (notice_written && notice_host) begin
      host_cause_sent <= 1'b1;
    end else if (!host_cause_seen || !link_up) begin
      host_cause_sent <= 1'b0;
    end
  end

  assign notice_host = host_cause_seen && !host_cause_sent;

  // RECORD STORE
  logic record_clk;

  brx_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (rec_rd_data_valid),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= rec_rd_data;
  end

endmodule
