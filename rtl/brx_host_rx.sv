// Host input link: bytes taken on host_clk and passed to core_clk through an 8-entry Gray-pointer FIFO.
module brx_host_rx (
  input  logic       host_clk,
  input  logic       host_rst_n,      // host domain, either reset
  input  logic       host_core_rst_n, // core reset alone, on host_clk
  input  logic       scan_en,
  input  logic [7:0] hi_data,
  input  logic       hi_valid,
  output logic       hi_ready,
  input  logic       hold,            // BIST quiesce request, already synchronized to host_clk
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_up,         // host reset seen on clk, low to flush
  output logic       byte_valid,
  output logic [7:0] byte_data,
  input  logic       byte_pop
);

  logic [7:0] entry [8];

  logic [3:0] read_gray;                 // published read pointer

  // WRITE SIDE (host_clk)
  logic       push;
  logic [3:0] write_gray;
  logic [3:0] write_bin;
  logic [3:0] write_bin_next;
  logic [3:0] read_gray_sync;
  logic [3:0] read_bin_sync;
  logic       room;
  logic       full_next;

  assign push = hi_valid && hi_ready;

  assign write_bin[3] = write_gray[3];
  assign write_bin[2] = write_bin[3] ^ write_gray[2];
  assign write_bin[1] = write_bin[2] ^ write_gray[1];
  assign write_bin[0] = write_bin[1] ^ write_gray[0];

  assign write_bin_next = write_bin + {3'b000, push};

  assign read_bin_sync[3] = read_gray_sync[3];
  assign read_bin_sync[2] = read_bin_sync[3] ^ read_gray_sync[2];
  assign read_bin_sync[1] = read_bin_sync[2] ^ read_gray_sync[1];
  assign read_bin_sync[0] = read_bin_sync[1] ^ read_gray_sync[0];

  assign room      = write_bin != {!read_bin_sync[3], read_bin_sync[2:0]};
  assign full_next = write_bin_next == {!read_bin_sync[3], read_bin_sync[2:0]};

  // Only the core reset clears the write pointer, so the core side never sees it jump. The pointer is held in
  // Gray code alone, so a push cut by the host reset's assertion of hi_ready moves one bit or none.
  always_ff @(posedge host_clk or negedge host_core_rst_n) begin
    if (!host_core_rst_n) begin
      write_gray <= 4'd0;
    end else begin
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      hi_ready <= 1'b0;
    end else begin
      hi_ready <= !hold && !full_next;
    end
  end

  // A free entry takes every byte offered, so that a cut push can never expose an entry that was not written
  for (genvar j = 0; j < 8; j++) begin : g_entry
    logic       entry_clk;
    logic [7:0] value;

    brx_clock_gate u_gate (
      .clk     (host_clk),
      .enable  (hi_valid && room && write_bin[2:0] == 3'(j)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= hi_data;
    end

    assign entry[j] = value;
  end

  brx_sync #(.WIDTH(4)) u_read_sync (
    .clk   (host_clk),
    .rst_n (host_core_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // READ SIDE (core_clk)
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] write_gray_sync;
  logic [3:0] write_bin_sync;

  assign read_bin_next = read_bin + {3'b000, byte_pop};

  assign write_bin_sync[3] = write_gray_sync[3];
  assign write_bin_sync[2] = write_bin_sync[3] ^ write_gray_sync[2];
  assign write_bin_sync[1] = write_bin_sync[2] ^ write_gray_sync[1];
  assign write_bin_sync[0] = write_bin_sync[1] ^ write_gray_sync[0];

  // Flush while the host reset is seen: the read pointer follows the write pointer and nothing is offered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin  <= 4'd0;
      read_gray <= 4'd0;
    end else if (!link_up) begin
      read_bin  <= write_bin_sync;
      read_gray <= write_gray_sync;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  brx_sync #(.WIDTH(4)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // The entry is read across the crossing: it was written two synchronizer stages before its pointer arrives
  assign byte_valid = link_up && read_gray != write_gray_sync;
  assign byte_data  = entry[read_bin[2:0]];

endmodule
