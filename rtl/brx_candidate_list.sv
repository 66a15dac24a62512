// Candidate list in u_cand: channel records in words 0 to 15 and a circular queue of 240 candidates in 16 to 255.
module brx_candidate_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [47:0] push_data,
  input  logic        ev_det_drop,
  input  logic [1:0]  ref_bank_in_use,
  output logic        cand_valid,
  output logic [47:0] cand_data,
  input  logic        cand_pop,
  input  logic        cand_requeue,
  input  logic        ev_cand_displaced,
  input  logic        rec_wr_valid,
  output logic        rec_wr_ready,
  input  logic [3:0]  rec_wr_channel,
  input  logic [47:0] rec_wr_data,
  input  logic        rec_rd_valid,
  output logic        rec_rd_ready,
  input  logic [3:0]  rec_rd_channel,
  output logic        rec_rd_data_valid,
  output logic [47:0] rec_rd_data,
  output logic [1:0]  bank_in_use,
  output logic        ev_cand_full,
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [7:0]  ram_addr,
  output logic [47:0] ram_din,
  output logic [47:0] ram_bm,
  input  logic [47:0] ram_rdata
);

  // ARBITRATION

  // One access a cycle, in the order: detector push (a one-cycle pulse that cannot wait), record write,
  // record read, requeue, head prefetch. A push into a full queue is dropped and counted. A requeue writes
  // the head register back at the tail and moves both pointers on, so the count stays.
  logic       running;
  logic [7:0] head;
  logic [7:0] tail;
  logic [7:0] stored;        // queue entries, the prefetched head included
  logic       full;
  logic       push;
  logic       record_write;
  logic       record_read;
  logic       prefetch;
  logic       requeue_pending;
  logic       requeue_write;
  logic       head_pending;
  logic [1:0] read_record;
  logic [1:0] read_head;

  assign full         = (stored == 8'd240);
  assign push         = push_valid && !full;
  assign rec_wr_ready = running && !push_valid;
  assign record_write = rec_wr_valid && rec_wr_ready;
  assign rec_rd_ready = running && !push_valid && !rec_wr_valid;
  assign record_read  = rec_rd_valid && rec_rd_ready;
  assign requeue_write = requeue_pending && !push_valid && !rec_wr_valid && !rec_rd_valid;
  assign prefetch      = running && !push_valid && !rec_wr_valid && !rec_rd_valid && !requeue_pending && !cand_valid &&
                         !head_pending && (stored != 8'd0);

  assign ram_men  = push || record_write || record_read || requeue_write || prefetch;
  assign ram_wen  = push || record_write || requeue_write;
  assign ram_ren  = record_read || prefetch;
  assign ram_bm   = '1;

  always_comb begin
    if (push_valid) begin
      ram_din = push_data;
    end else if (rec_wr_valid) begin
      ram_din = rec_wr_data;
    end else begin
      ram_din = cand_data;
    end
  end

  always_comb begin
    if (push_valid) begin
      ram_addr = tail;
    end else if (rec_wr_valid) begin
      ram_addr = {4'd0, rec_wr_channel};
    end else if (rec_rd_valid) begin
      ram_addr = {4'd0, rec_rd_channel};
    end else if (requeue_pending) begin
      ram_addr = tail;
    end else begin
      ram_addr = head;
    end
  end

  // QUEUE POINTERS

  function automatic logic [7:0] next_word(input logic [7:0] word);
    return (word == 8'd255) ? 8'd16 : word + 8'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      head            <= 8'd16;
      tail            <= 8'd16;
      stored          <= '0;
      head_pending    <= 1'b0;
      requeue_pending <= 1'b0;
      read_record     <= '0;
      read_head       <= '0;
      cand_valid      <= 1'b0;
    end else begin
      running     <= 1'b1;
      read_record <= {read_record[0], record_read};
      read_head   <= {read_head[0], prefetch};
      if (push || requeue_write) begin
        tail <= next_word(tail);
      end
      stored <= stored + 8'(push) - 8'(cand_pop);
      if (prefetch) begin
        head_pending <= 1'b1;
      end else if (read_head[1]) begin
        head_pending <= 1'b0;
      end
      if (cand_requeue) begin
        requeue_pending <= 1'b1;
      end else if (requeue_write) begin
        requeue_pending <= 1'b0;
      end
      if (cand_pop || requeue_write) begin
        head <= next_word(head);
      end
      if (cand_pop || cand_requeue) begin
        cand_valid <= 1'b0;
      end else if (read_head[1]) begin
        cand_valid <= 1'b1;
      end
    end
  end

  // HEAD REGISTER

  logic head_clk;

  brx_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (read_head[1]),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_data <= '0;
    end else begin
      cand_data <= ram_rdata;
    end
  end

  // RECORD READS

  assign rec_rd_data_valid = read_record[1];
  assign rec_rd_data       = ram_rdata;

  // BANKS IN USE

  // Queued candidates of each code bank, the head included. A requeue keeps both counts.
  logic [7:0] bank0_count;
  logic [7:0] bank1_count;
  logic       push_bank1;
  logic       pop_bank1;

  assign push_bank1 = push_data[46];
  assign pop_bank1  = cand_data[46];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_count <= '0;
      bank1_count <= '0;
    end else begin
      bank0_count <= bank0_count + 8'(push && !push_bank1) - 8'(cand_pop && !pop_bank1);
      bank1_count <= bank1_count + 8'(push && push_bank1) - 8'(cand_pop && pop_bank1);
    end
  end

  assign bank_in_use = ref_bank_in_use | {bank1_count != 8'd0, bank0_count != 8'd0};

  // DROPPED DETECTIONS

  // A drop at the detector, a drop here and a displaced detection can meet in one cycle, so the pulses
  // wait in a count and leave one a cycle. At most two wait, because a drop here and a displacement each
  // come at most once in a refinement, and the detector gives at most one drop a cycle.
  logic [1:0] drops_now;
  logic [1:0] drops_waiting;
  logic [2:0] drops_total;

  assign drops_now   = 2'(ev_det_drop) + 2'(push_valid && full) + 2'(ev_cand_displaced);
  assign drops_total = 3'(drops_now) + 3'(drops_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cand_full  <= 1'b0;
      drops_waiting <= '0;
    end else begin
      ev_cand_full  <= drops_total != 3'd0;
      drops_waiting <= (drops_total == 3'd0) ? 2'd0 : 2'(drops_total - 3'd1);
    end
  end

endmodule
