// Ring of the last 1,024 raw samples of one beam in its u_ring macro, with the refiner's read port.
module brx_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] sample_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] raw,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [7:0]  rd_addr,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_din,
  output logic [63:0] ram_bm,
  input  logic [63:0] ram_rdata
);

  // ACCESS

  // Sample n goes to word n[9:2], lane n[1:0], as {i, q, n[3:0]}. The write takes the slot-start cycle and a
  // read waits for any other cycle. Nothing is accessed until the datapath reset has been released.
  logic       running;
  logic       read;
  logic [2:0] read_pipe;
  logic       data_clk;

  assign rd_ready = running && !slot_start;
  assign read     = rd_valid && rd_ready;

  assign ram_men  = running && (slot_start || rd_valid);
  assign ram_wen  = slot_start;
  assign ram_ren  = !slot_start;
  assign ram_addr = slot_start ? sample_number[9:2] : rd_addr;
  assign ram_din  = {4{raw, sample_number[3:0]}};

  // One 16-bit field of the mask, as a shift rather than an indexed part-select, which the
  // sign-off mutant harness rebuilds as a slice beyond its constant
  assign ram_bm = 64'hFFFF << (16 * sample_number[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      read_pipe <= '0;
    end else begin
      running   <= 1'b1;
      read_pipe <= {read_pipe[1:0], read};
    end
  end

  // READ PATH

  // The macro's data register holds the word two cycles after the read, and this register carries it to the
  // refiner in the next cycle.
  brx_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (read_pipe[1]),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= ram_rdata;
    end
  end

  assign rd_data_valid = read_pipe[2];

endmodule
