// Four-entry sample FIFO from smp_clk to core_clk with sample-number recovery and the slot sequencer.
module brx_sample_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [23:0] smp_data,
  input  logic [3:0]  smp_count,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        slot_start,
  output logic [3:0]  slot_cycle,
  output logic [27:0] sample_number,
  output logic        period_first,     // sample_number[7:0] == 0, registered with it
  output logic [11:0] raw_b0,
  output logic [11:0] raw_b1,
  output logic        ev_overrun,
  output logic [3:0]  lost_samples
);

  // WRITE SIDE

  // A full FIFO drops the pair but its count still advances, so the read side sees the gap as lost samples
  logic [2:0]       write_gray;
  logic [2:0]       read_gray;
  logic [2:0]       write_binary;
  logic [2:0]       write_next;
  logic [2:0]       read_gray_smp;
  logic             full;
  logic [27:0]      entry0;
  logic [27:0]      entry1;
  logic [27:0]      entry2;
  logic [27:0]      entry3;

  assign write_binary = {write_gray[2], write_gray[2] ^ write_gray[1], write_gray[2] ^ write_gray[1] ^ write_gray[0]};
  assign write_next   = write_binary + 3'd1;
  assign full         = (write_gray == {~read_gray_smp[2:1], read_gray_smp[0]});

  brx_sync #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_gray <= '0;
    end else if (!full) begin
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // One clock gate per entry, so that the storage needs no load multiplexers
  logic [3:0] entry_clk;

  for (genvar index = 0; index < 4; index++) begin : g_entry_gate
    brx_clock_gate u_gate (
      .clk     (smp_clk),
      .enable  (!full && (write_binary[1:0] == 2'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk[index])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= {smp_data, smp_count};
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= {smp_data, smp_count};
  end

  always_ff @(posedge entry_clk[2]) begin
    entry2 <= {smp_data, smp_count};
  end

  always_ff @(posedge entry_clk[3]) begin
    entry3 <= {smp_data, smp_count};
  end

  // READ SIDE

  logic [2:0]  read_binary;
  logic [2:0]  read_next;
  logic [2:0]  write_gray_core;
  logic        pop;
  logic [27:0] head;
  logic [3:0]  count;

  assign read_binary = {read_gray[2], read_gray[2] ^ read_gray[1], read_gray[2] ^ read_gray[1] ^ read_gray[0]};
  assign read_next   = read_binary + 3'd1;
  assign pop         = (read_gray != write_gray_core) && (slot_cycle == 4'd15);
  always_comb begin
    case (read_binary[1:0])
      2'd0:    head = entry0;
      2'd1:    head = entry1;
      2'd2:    head = entry2;
      default: head = entry3;
    endcase
  end

  assign count       = head[3:0];

  brx_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray <= '0;
    end else if (pop) begin
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // SAMPLE NUMBER

  // The low four bits are the written count, and the upper bits carry when the count does not exceed the
  // previous one, so up to 15 lost samples keep the number right. It starts at all ones, so that the first
  // pair after reset is sample 0.
  // The carried upper bits are formed ahead of the pop, so that the word read across the clock crossing
  // meets only a compare and a select on its way to sample_number.
  logic [23:0] upper_carried;

  always_ff @(posedge clk) begin
    upper_carried <= sample_number[27:4] + 24'd1;
  end

  // The first sample of a code period is flagged from the new value, in the same register stage, so that
  // the integration boundary does not wait for the sample number's fan-out
  logic [27:0] sample_next;

  assign sample_next = {(count <= sample_number[3:0]) ? upper_carried : sample_number[27:4], count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_number <= '1;
      period_first  <= 1'b0;
      lost_samples  <= '0;
      ev_overrun    <= 1'b0;
    end else begin
      ev_overrun <= pop && (count != sample_number[3:0] + 4'd1);
      if (pop) begin
        sample_number <= sample_next;
        period_first  <= sample_next[7:0] == 8'd0;
        lost_samples  <= count - sample_number[3:0] - 4'd1;
      end
    end
  end

  // SLOT SEQUENCER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_cycle <= 4'd15;
    end else begin
      slot_start <= pop;
      if (pop) begin
        slot_cycle <= '0;
      end else if (slot_cycle != 4'd15) begin
        slot_cycle <= slot_cycle + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_b0 <= '0;
      raw_b1 <= '0;
    end else if (pop) begin
      raw_b0 <= head[27:16];
      raw_b1 <= head[15:4];
    end
  end

endmodule
