// Memory BIST of the final netlist, started by packet, with every macro's BIST pins watched.
`timescale 1ns / 1ps

`define TEXT(name) `"name`"

module gate_bist_tb;

  localparam real CORE_PERIOD = 7.2087;
  localparam real SAMPLE_PERIOD = 122.549;
  localparam real HOST_PERIOD = 20.0;
  localparam real CORE_RESET = 1200.0;  // core_rst_n needs 1 us, host_rst_n 200 ns
  localparam int READY_CYCLES = 20;
  localparam int BIST_CYCLES = 25000;    // host_clk cycles allowed for the BIST report (500 us)
  localparam int MACROS = 9;
  localparam int MARCH_WRITES = 5 * 256;
  localparam int MARCH_READS = 5 * 256;

  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       host_rst_n = 1'b0;
  logic [5:0] b0_i = '0;
  logic [5:0] b0_q = '0;
  logic [5:0] b1_i = '0;
  logic [5:0] b1_q = '0;
  logic [7:0] hi_data = '0;
  logic       hi_valid = 1'b0;
  logic       ho_ready = 1'b1;
  wire        hi_ready;
  wire  [7:0] ho_data;
  wire        ho_valid;

  brx_chip dut (
    .core_clk(core_clk),
    .smp_clk(smp_clk),
    .host_clk(host_clk),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .b0_i(b0_i),
    .b0_q(b0_q),
    .b1_i(b1_i),
    .b1_q(b1_q),
    .hi_data(hi_data),
    .hi_valid(hi_valid),
    .ho_ready(ho_ready),
    .hi_ready(hi_ready),
    .ho_data(ho_data),
    .ho_valid(ho_valid)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SAMPLE_PERIOD / 2.0) smp_clk = ~smp_clk;
  always #(HOST_PERIOD / 2.0) host_clk = ~host_clk;

  // SAMPLES
  // Noise on both beams, changed 30 ns after the smp_clk edge as the port timing allows
  always @(posedge smp_clk) begin
    #30.0;
    b0_i = $urandom;
    b0_q = $urandom;
    b1_i = $urandom;
    b1_q = $urandom;
  end

  // MACRO WATCHES
  // Bit n of BIST_FAIL0 and BIST_FAIL1 is macro n. u_rfifo is written through port A and read through port B.
  gate_bist_watch #(.WIDTH(64), .MACRO(0)) watch_ring0 (
    .write_clk  (dut.\u_core.u_ring0.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_ring0.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_ring0.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_ring0.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_ring0.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_ring0.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_ring0.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_ring0.u_macro .A_BIST_CLK),
    .read_en    (dut.\u_core.u_ring0.u_macro .A_BIST_EN),
    .read_men   (dut.\u_core.u_ring0.u_macro .A_BIST_MEN),
    .read_ren   (dut.\u_core.u_ring0.u_macro .A_BIST_REN),
    .read_addr  (dut.\u_core.u_ring0.u_macro .A_BIST_ADDR),
    .dout       (dut.\u_core.u_ring0.u_macro .A_DOUT)
  );

  gate_bist_watch #(.WIDTH(64), .MACRO(1)) watch_ring1 (
    .write_clk  (dut.\u_core.u_ring1.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_ring1.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_ring1.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_ring1.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_ring1.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_ring1.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_ring1.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_ring1.u_macro .A_BIST_CLK),
    .read_en    (dut.\u_core.u_ring1.u_macro .A_BIST_EN),
    .read_men   (dut.\u_core.u_ring1.u_macro .A_BIST_MEN),
    .read_ren   (dut.\u_core.u_ring1.u_macro .A_BIST_REN),
    .read_addr  (dut.\u_core.u_ring1.u_macro .A_BIST_ADDR),
    .dout       (dut.\u_core.u_ring1.u_macro .A_DOUT)
  );

  gate_bist_watch #(.WIDTH(64), .MACRO(2)) watch_nc0 (
    .write_clk  (dut.\u_core.u_nc0.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_nc0.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_nc0.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_nc0.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_nc0.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_nc0.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_nc0.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_nc0.u_macro .A_BIST_CLK),
    .read_en    (dut.\u_core.u_nc0.u_macro .A_BIST_EN),
    .read_men   (dut.\u_core.u_nc0.u_macro .A_BIST_MEN),
    .read_ren   (dut.\u_core.u_nc0.u_macro .A_BIST_REN),
    .read_addr  (dut.\u_core.u_nc0.u_macro .A_BIST_ADDR),
    .dout       (dut.\u_core.u_nc0.u_macro .A_DOUT)
  );

  gate_bist_watch #(.WIDTH(64), .MACRO(3)) watch_nc1 (
    .write_clk  (dut.\u_core.u_nc1.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_nc1.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_nc1.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_nc1.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_nc1.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_nc1.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_nc1.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_nc1.u_macro .A_BIST_CLK),
    .read_en    (dut.\u_core.u_nc1.u_macro .A_BIST_EN),
    .read_men   (dut.\u_core.u_nc1.u_macro .A_BIST_MEN),
    .read_ren   (dut.\u_core.u_nc1.u_macro .A_BIST_REN),
    .read_addr  (dut.\u_core.u_nc1.u_macro .A_BIST_ADDR),
    .dout       (dut.\u_core.u_nc1.u_macro .A_DOUT)
  );

  gate_bist_watch #(.WIDTH(48), .MACRO(4)) watch_cand (
    .write_clk  (dut.\u_core.u_cand.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_cand.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_cand.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_cand.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_cand.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_cand.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_cand.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_cand.u_macro .A_BIST_CLK),
    .read_en    (dut.\u_core.u_cand.u_macro .A_BIST_EN),
    .read_men   (dut.\u_core.u_cand.u_macro .A_BIST_MEN),
    .read_ren   (dut.\u_core.u_cand.u_macro .A_BIST_REN),
    .read_addr  (dut.\u_core.u_cand.u_macro .A_BIST_ADDR),
    .dout       (dut.\u_core.u_cand.u_macro .A_DOUT)
  );

  gate_bist_watch #(.WIDTH(64), .MACRO(5)) watch_sym0 (
    .write_clk  (dut.\u_core.u_sym0.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_sym0.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_sym0.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_sym0.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_sym0.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_sym0.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_sym0.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_sym0.u_macro .A_BIST_CLK),
    .read_en    (dut.\u_core.u_sym0.u_macro .A_BIST_EN),
    .read_men   (dut.\u_core.u_sym0.u_macro .A_BIST_MEN),
    .read_ren   (dut.\u_core.u_sym0.u_macro .A_BIST_REN),
    .read_addr  (dut.\u_core.u_sym0.u_macro .A_BIST_ADDR),
    .dout       (dut.\u_core.u_sym0.u_macro .A_DOUT)
  );

  gate_bist_watch #(.WIDTH(64), .MACRO(6)) watch_sym1 (
    .write_clk  (dut.\u_core.u_sym1.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_sym1.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_sym1.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_sym1.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_sym1.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_sym1.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_sym1.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_sym1.u_macro .A_BIST_CLK),
    .read_en    (dut.\u_core.u_sym1.u_macro .A_BIST_EN),
    .read_men   (dut.\u_core.u_sym1.u_macro .A_BIST_MEN),
    .read_ren   (dut.\u_core.u_sym1.u_macro .A_BIST_REN),
    .read_addr  (dut.\u_core.u_sym1.u_macro .A_BIST_ADDR),
    .dout       (dut.\u_core.u_sym1.u_macro .A_DOUT)
  );

  gate_bist_watch #(.WIDTH(64), .MACRO(7)) watch_surv (
    .write_clk  (dut.\u_core.u_surv.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_surv.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_surv.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_surv.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_surv.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_surv.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_surv.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_surv.u_macro .A_BIST_CLK),
    .read_en    (dut.\u_core.u_surv.u_macro .A_BIST_EN),
    .read_men   (dut.\u_core.u_surv.u_macro .A_BIST_MEN),
    .read_ren   (dut.\u_core.u_surv.u_macro .A_BIST_REN),
    .read_addr  (dut.\u_core.u_surv.u_macro .A_BIST_ADDR),
    .dout       (dut.\u_core.u_surv.u_macro .A_DOUT)
  );

  gate_bist_watch #(.WIDTH(32), .MACRO(8)) watch_rfifo (
    .write_clk  (dut.\u_core.u_rfifo.u_macro .A_BIST_CLK),
    .write_en   (dut.\u_core.u_rfifo.u_macro .A_BIST_EN),
    .write_men  (dut.\u_core.u_rfifo.u_macro .A_BIST_MEN),
    .write_wen  (dut.\u_core.u_rfifo.u_macro .A_BIST_WEN),
    .write_addr (dut.\u_core.u_rfifo.u_macro .A_BIST_ADDR),
    .write_din  (dut.\u_core.u_rfifo.u_macro .A_BIST_DIN),
    .write_bm   (dut.\u_core.u_rfifo.u_macro .A_BIST_BM),
    .read_clk   (dut.\u_core.u_rfifo.u_macro .B_BIST_CLK),
    .read_en    (dut.\u_core.u_rfifo.u_macro .B_BIST_EN),
    .read_men   (dut.\u_core.u_rfifo.u_macro .B_BIST_MEN),
    .read_ren   (dut.\u_core.u_rfifo.u_macro .B_BIST_REN),
    .read_addr  (dut.\u_core.u_rfifo.u_macro .B_BIST_ADDR),
    .dout       (dut.\u_core.u_rfifo.u_macro .B_DOUT)
  );

  // STUCK CELL
  // Test only. One bit of one word in one macro's model is cleared at every falling edge of core_clk, so that
  // every read returns 0 there, whatever was written, as from a cell stuck at 0.
`ifdef BIST_FAULT_MACRO
  localparam int FAULT_ADDRESS = `BIST_FAULT_ADDRESS;
  localparam int FAULT_BIT = `BIST_FAULT_BIT;
  localparam string FAULT_MACRO = `TEXT(`BIST_FAULT_MACRO);

  initial begin
    int width;
    case (FAULT_MACRO)
      "u_ring0", "u_ring1", "u_nc0", "u_nc1", "u_sym0", "u_sym1", "u_surv": width = 64;
      "u_cand":  width = 48;
      "u_rfifo": width = 32;
      default:   width = 0;
    endcase
    if (width == 0 || FAULT_BIT < 0 || FAULT_BIT >= width || FAULT_ADDRESS < 0 || FAULT_ADDRESS > 255) begin
      $display("no cell %s word %0d bit %0d for the stuck cell", FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT);
      $display("RESULT FAIL");
      $finish;
    end
    $display("stuck cell: %s word %0d bit %0d held at 0", FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT);
    forever begin
      @(negedge core_clk);
      case (FAULT_MACRO)
        "u_ring0": dut.\u_core.u_ring0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        "u_ring1": dut.\u_core.u_ring1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        "u_nc0":   dut.\u_core.u_nc0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        "u_nc1":   dut.\u_core.u_nc1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        "u_cand":  dut.\u_core.u_cand.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        "u_sym0":  dut.\u_core.u_sym0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        "u_sym1":  dut.\u_core.u_sym1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        "u_surv":  dut.\u_core.u_surv.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
        default:   dut.\u_core.u_rfifo.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b0;
      endcase
    end
  end
`endif

  // HOST LINK
  // Inputs change 4 ns after the host_clk edge. Outputs are read at the edge, as the chip's flip-flops see them.
  logic [7:0] send_queue [$];
  logic [7:0] report [$];
  logic [7:0] bist_report [0:2];
  logic [7:0] status_report [0:3];
  bit         bist_report_seen = 1'b0;
  bit         status_report_seen = 1'b0;
  int         notices = 0;
  int         errors = 0;
  int         host_cycle = 0;
  bit         running = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  always @(posedge host_clk) begin
    host_cycle++;
    if (running) begin
      if ($isunknown(hi_ready) || $isunknown(ho_valid)) fail("hi_ready or ho_valid unknown");
      if (hi_valid && hi_ready === 1'b1) void'(send_queue.pop_front());
      if (ho_valid === 1'b1 && ho_ready) receive(ho_data);
    end
    #4.0;
    hi_valid = send_queue.size() > 0;
    hi_data = send_queue.size() > 0 ? send_queue[0] : 8'h00;
  end

  task automatic receive(input logic [7:0] value);
    logic [7:0] check;
    if (report.size() == 0 && value !== 8'h5A) begin
      fail($sformatf("report START expected, got %02h", value));
      return;
    end
    report.push_back(value);
    if (report.size() < 4 || report.size() < report[2] + 4) return;
    check = report[1] + report[2];
    for (int index = 3; index < report.size() - 1; index++) check += report[index];
    if (check !== report[report.size() - 1]) begin
      fail($sformatf("report type %02h with CHECK %02h, expected %02h", report[1], report[report.size() - 1], check));
    end else if (report[1] == 8'h80 && report[2] == 8'd1) begin
      notices++;
    end else if (report[1] == 8'h83 && report[2] == 8'd3) begin
      for (int index = 0; index < 3; index++) bist_report[index] = report[3 + index];
      bist_report_seen = 1'b1;
    end else if (report[1] == 8'h82 && report[2] == 8'd4) begin
      for (int index = 0; index < 4; index++) status_report[index] = report[3 + index];
      status_report_seen = 1'b1;
    end else begin
      fail($sformatf("unexpected report type %02h, LEN %0d", report[1], report[2]));
    end
    report.delete();
  endtask

  // Icarus fails on the size of a queue passed to a task, so the payload comes as two bytes and a length
  task automatic send_packet(input logic [7:0] kind, input int length, input logic [7:0] first,
                             input logic [7:0] second);
    logic [7:0] payload [0:1];
    logic [7:0] check;
    payload[0] = first;
    payload[1] = second;
    check = kind + 8'(length);
    send_queue.push_back(8'hA5);
    send_queue.push_back(kind);
    send_queue.push_back(8'(length));
    for (int index = 0; index < length; index++) begin
      send_queue.push_back(payload[index]);
      check += payload[index];
    end
    send_queue.push_back(check);
  endtask

  task automatic wait_ready(input int cycles, input string what);
    int limit;
    limit = host_cycle + cycles;
    while (hi_ready !== 1'b1) begin
      @(posedge host_clk);
      if (host_cycle > limit) begin
        fail({"hi_ready stayed low ", what});
        conclude;
      end
    end
  endtask

  // RESULTS
  // The watches count into these arrays, by macro number
  string names [MACROS] = '{"u_ring0", "u_ring1", "u_nc0", "u_nc1", "u_cand", "u_sym0", "u_sym1", "u_surv", "u_rfifo"};
  int    writes [MACROS];
  int    reads [MACROS];
  int    reads_of_ones [MACROS];
  int    mismatches [MACROS];
  bit    written [MACROS][256];
  bit    read [MACROS][256];
  logic [8:0] self_test_fail = 9'h000;

  task automatic clear_counts();
    for (int macro = 0; macro < MACROS; macro++) begin
      writes[macro] = 0;
      reads[macro] = 0;
      reads_of_ones[macro] = 0;
      mismatches[macro] = 0;
      for (int address = 0; address < 256; address++) begin
        written[macro][address] = 1'b0;
        read[macro][address] = 1'b0;
      end
    end
  endtask

  function automatic int addresses(input int macro);
    int count;
    count = 0;
    for (int address = 0; address < 256; address++) count += written[macro][address] && read[macro][address];
    return count;
  endfunction

  task automatic conclude();
    logic [8:0] chip_fail;
    bit         macro_pass;
    int         failed_macros;
    failed_macros = 0;
    chip_fail = bist_report_seen ? {bist_report[2][0], bist_report[1]} : 9'h1FF;

    // A macro passes on the chip's own fail bit of the plain run, with its bit set in the self-test run, and on
    // what the watch saw in the plain run: every address written and read, the March C- count of five writes and
    // five reads an address (two of them reading ones), and no read that differs from the word written.
    for (int macro = 0; macro < MACROS; macro++) begin
      macro_pass = bist_report_seen && chip_fail[macro] === 1'b0 && self_test_fail[macro] === 1'b1 &&
                   writes[macro] == MARCH_WRITES && reads[macro] == MARCH_READS &&
                   reads_of_ones[macro] == 2 * 256 && addresses(macro) == 256 && mismatches[macro] == 0;
      if (!macro_pass) failed_macros++;
      $display("BIST %-7s %s  fail bit %0d: %b (self-test %b), %0d writes, %0d reads (%0d of ones), %0d addresses, %0d %s",
               names[macro], macro_pass ? "PASS" : "FAIL", macro, chip_fail[macro], self_test_fail[macro],
               writes[macro], reads[macro], reads_of_ones[macro], addresses(macro), mismatches[macro],
               "read mismatches");
    end

    if (bist_report_seen) begin
      $display("BIST report: RESULT %02h, BIST_FAIL0 %02h, BIST_FAIL1 %02h", bist_report[0], bist_report[1],
               bist_report[2]);
    end else begin
      $display("no BIST report");
    end
    if (status_report_seen) begin
      $display("registers 0x21 to 0x23: STATUS %02h, BIST_FAIL0 %02h, BIST_FAIL1 %02h", status_report[1],
               status_report[2], status_report[3]);
    end else begin
      $display("no STATUS report");
    end
    $display("%0d macros failed, %0d bench errors", failed_macros, errors);
    if (failed_macros == 0 && errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  endtask

  task automatic run_bist(input bit self_test);
    int  limit;
    real started;
    bist_report_seen = 1'b0;
    wait_ready(BIST_CYCLES, "before the BIST packet");
    started = $realtime;
    send_packet(8'h03, 1, {7'b0, self_test}, 8'h00);
    limit = host_cycle + BIST_CYCLES;
    while (!bist_report_seen) begin
      @(posedge host_clk);
      if (host_cycle > limit) begin
        fail("no BIST report");
        conclude;
      end
    end
    $display("BIST report %02h %02h %02h with the self-test setting at %0d, %0.1f us after the packet", bist_report[0],
             bist_report[1], bist_report[2], self_test, ($realtime - started) / 1000.0);
    if (bist_report[0][1] !== self_test) fail("RESULT bit 1 differs from the self-test setting");
    if (bist_report[0][0] !== (bist_report[1] == 8'h00 && bist_report[2] == 8'h00)) begin
      fail("RESULT bit 0 disagrees with the fail bits");
    end
  endtask

  // SEQUENCE
  int limit;

  initial begin
    clear_counts();

    // Both resets held together, core_rst_n released 30 ns after an smp_clk edge
    #(CORE_RESET);
    host_rst_n = 1'b1;
    @(posedge smp_clk);
    #30.0;
    core_rst_n = 1'b1;
    running = 1'b1;
    wait_ready(READY_CYCLES + 5, "after reset");

    // The self-test setting inverts the expected data, so every macro's fail bit must rise
    run_bist(1'b1);
    if (notices != 1) fail($sformatf("%0d NOTICE reports before the first BIST report, expected 1", notices));
    self_test_fail = {bist_report[2][0], bist_report[1]};

    // Plain run, counted by the watches from here
    clear_counts();
    run_bist(1'b0);

    // STATUS, BIST_FAIL0 and BIST_FAIL1 must agree with the plain run's report
    wait_ready(BIST_CYCLES, "after the BIST report");
    send_packet(8'h02, 2, 8'h21, 8'h03);
    limit = host_cycle + 200;
    while (!status_report_seen) begin
      @(posedge host_clk);
      if (host_cycle > limit) begin
        fail("no STATUS report");
        conclude;
      end
    end
    if (status_report[0] !== 8'h21) fail($sformatf("STATUS report of address %02h", status_report[0]));
    if (status_report[1] !== {6'b0, bist_report[0][0], 1'b1} || status_report[2] !== bist_report[1] ||
        status_report[3] !== bist_report[2]) begin
      fail("STATUS, BIST_FAIL0 or BIST_FAIL1 differ from the BIST report");
    end
    conclude;
  end

endmodule

// What one macro sees at its BIST pins: a copy of every word written, compared with every word read back
module gate_bist_watch #(
  parameter int WIDTH = 64,
  parameter int MACRO = 0
) (
  input logic             write_clk,
  input logic             write_en,
  input logic             write_men,
  input logic             write_wen,
  input logic [7:0]       write_addr,
  input logic [WIDTH-1:0] write_din,
  input logic [WIDTH-1:0] write_bm,
  input logic             read_clk,
  input logic             read_en,
  input logic             read_men,
  input logic             read_ren,
  input logic [7:0]       read_addr,
  input logic [WIDTH-1:0] dout
);

  logic [WIDTH-1:0] contents [0:255];

  always @(posedge write_clk) begin
    if (write_en === 1'b1 && write_men === 1'b1 && write_wen === 1'b1) begin
      gate_bist_tb.writes[MACRO]++;
      if ($isunknown(write_addr) || $isunknown(write_din) || $isunknown(write_bm)) begin
        gate_bist_tb.mismatches[MACRO]++;
      end else begin
        contents[write_addr] = (contents[write_addr] & ~write_bm) | (write_din & write_bm);
        gate_bist_tb.written[MACRO][write_addr] = 1'b1;
      end
    end
  end

  // The model's output follows the read edge, so it is compared 1 ns later
  always @(posedge read_clk) begin
    if (read_en === 1'b1 && read_men === 1'b1 && read_ren === 1'b1) begin
      logic [WIDTH-1:0] expected;
      logic [7:0]       address;
      gate_bist_tb.reads[MACRO]++;
      if ($isunknown(read_addr)) begin
        gate_bist_tb.mismatches[MACRO]++;
      end else begin
        address = read_addr;
        expected = contents[address];
        gate_bist_tb.read[MACRO][address] = 1'b1;
        if (expected === {WIDTH{1'b1}}) gate_bist_tb.reads_of_ones[MACRO]++;
        #1.0;
        if (dout !== expected) begin
          gate_bist_tb.mismatches[MACRO]++;
          if (gate_bist_tb.mismatches[MACRO] <= 3) begin
            $display("%s read mismatch: address %02h reads %h, expected %h", gate_bist_tb.names[MACRO], address, dout,
                     expected);
          end
        end
      end
    end
  end

endmodule
