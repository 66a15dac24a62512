`timescale 1ns / 1ps

module brx_tb;

  // RUN SETTINGS
  real    period_ns;
  string  test_name;
  int     seed;
  longint core_half_ps;
  real    core_half_ns;
  real    smp_half_ns;

  // DUT PINS
  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       host_rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [5:0] b0_i = '0;
  logic [5:0] b0_q = '0;
  logic [5:0] b1_i = '0;
  logic [5:0] b1_q = '0;
  logic [7:0] hi_data = '0;
  logic       hi_valid = 1'b0;
  logic       hi_ready;
  logic [7:0] ho_data;
  logic       ho_valid;
  logic       ho_ready = 1'b0;

  brx_chip dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .host_clk   (host_clk),
    .core_rst_n (core_rst_n),
    .host_rst_n (host_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .b0_i       (b0_i),
    .b0_q       (b0_q),
    .b1_i       (b1_i),
    .b1_q       (b1_q),
    .hi_data    (hi_data),
    .hi_valid   (hi_valid),
    .ho_ready   (ho_ready),
    .hi_ready   (hi_ready),
    .ho_data    (ho_data),
    .ho_valid   (ho_valid)
  );

  // INTERFACE CONSTANTS
  localparam logic [7:0] PACKET_START = 8'hA5;
  localparam logic [7:0] REPORT_START = 8'h5A;
  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ = 8'h02;
  localparam logic [7:0] TYPE_BIST = 8'h03;
  localparam logic [7:0] REPORT_NOTICE = 8'h80;
  localparam logic [7:0] REPORT_BURST = 8'h81;
  localparam logic [7:0] REPORT_STATUS = 8'h82;
  localparam logic [7:0] REPORT_BIST = 8'h83;
  localparam logic [127:0] DEFAULT_CODE = 128'hD6BAC1E8D6541720D7E1AEC41B7EEF0E;
  localparam real CORE_RESET_NS = 1000.0;
  localparam real HOST_RESET_NS = 200.0;
  localparam int READY_WITHIN_CYCLES = 20;
  localparam int BIST_QUIET_CYCLES = 20;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_BURSTS = 64;

  // BENCH STATE
  int error_count = 0;
  longint core_cycle = 0;
  int     sample_now = -1;
  int     feed_index = 0;
  bit     feeding = 1'b0;
  bit     release_request = 1'b0;
  longint sample_cycle_first = -1;
  longint sample_cycle_last = -1;
  int     watch_sample = -1;
  longint watch_cycle = -1;
  longint release_time_ps = 0;
  bit [1:0] notice_bits = 2'b00;
  bit       reset_since_edge = 1'b0;
  int       power_up_edges = 0;        // host edges seen in the first reset
  bit       before_reset = 1'b1;       // power-up time before the resets first fall: nothing is judged
  bit       accept_orphans = 1'b0;
  bit       strays_allowed = 1'b0;      // reports with a failed CRC that match no burst are counted, not failed
  int       stray_reports = 0;
  longint   host_release_cycle = -1;
  longint   core_release_cycle = -1;
  logic [7:0] hi_queue [$];
  bit         hi_last [$];
  int         hi_sent = 0;
  int         hi_queued = 0;
  int         hi_stall_percent = 0;
  int         ho_stall_percent = 0;
  bit         ho_hold = 1'b0;
  int         ho_pulses = 0;
  longint     host_cycle = 0;
  int         packet_end_sample = -1;
  longint     packet_end_cycle = -1;
  real        packet_end_time = 0.0;
  bit         previous_ho_valid = 1'b0;
  logic [7:0] previous_ho_data = '0;
  bit         previous_ho_moved = 1'b0;
  longint     ready_wait_from = -1;
  longint     report_start_cycle = -1;
  longint     burst_start_cycle = -1;
  bit         report_start_seen = 1'b0;
  logic [7:0] report_bytes [$];
  int         reports_done = 0;
  int         burst_reports = 0;
  int         notices_seen = 0;
  logic [23:0] bist_results [$];
  bit          bist_packet_pending = 1'b0;
  bit          bist_running = 1'b0;
  bit          bist_report_shown = 1'b0;
  longint      bist_started_cycle = 0;
  longint      bist_ready_cycle = -1;
  int          bist_reports_before = 0;
  int          num_channels = 0;
  bit          noise_scene = 1'b0;        // the case holds no burst: every report comes from noise
  int          noise_crc_failed = 0;
  int          report_words = 0;          // words of every report received, as u_rfifo holds them

  // SCENES
  // A run plays one or more scenes, named in +test joined by '+', with both resets between them
  string  scene_names [$];
  string  scene_name = "";
  int     scene_errors [string];
  longint scene_start_cycle = 0;

  function automatic void fail(input string message);
    error_count++;
    if (!scene_errors.exists(scene_name)) scene_errors[scene_name] = 0;
    scene_errors[scene_name]++;
    $display("ERROR at %0.1f ns (sample %0d) in %s: %s", $realtime, sample_now, scene_name, message);
  endfunction

  function automatic longint scene_cycles();
    return core_cycle - scene_start_cycle;
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (scene_errors[name]) $display("%0d errors in scene %s", scene_errors[name], name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  // Held clocks stop low; each clock decides at its falling edge whether its next edge comes
  bit clocks_held = 1'b0;
  int core_pulses = 0;                 // core_clk edges let through while the clocks are held
  bit core_enable = 1'b1;
  bit smp_enable = 1'b1;
  bit host_enable = 1'b1;

  initial begin : core_clock
    #1.0;
    forever begin
      #(core_half_ns) core_clk = core_enable;
      #(core_half_ns) core_clk = 1'b0;
      core_enable = !clocks_held || core_pulses > 0;
      if (clocks_held && core_pulses > 0) core_pulses--;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // The sample clock is exactly 17 core periods, at a phase that is not a core edge
  initial begin : sample_clock
    #2.913;
    forever begin
      #(smp_half_ns) smp_clk = smp_enable;
      #(smp_half_ns) smp_clk = 1'b0;
      smp_enable = !clocks_held;
    end
  end

  // CASE DATA
  logic [31:0]  info [0:31];
  logic [23:0]  samples [0:MAX_SAMPLES-1];
  logic [511:0] bursts [0:MAX_BURSTS-1];
  int           sample_count = 0;
  int           burst_count = 0;
  bit           case_loaded = 1'b0;
  bit           noise_input = 1'b1;
  bit           burst_matched [0:MAX_BURSTS-1];
  logic [7:0]   burst_payloads [int][$];    // BURST payload by burst number

  task automatic load_case(input string name);
    string folder;
    string files [3] = '{"info.hex", "samples.hex", "bursts.hex"};
    int    handle;
    folder = {"tests/cases/", name, "/"};

    // Two-state simulation reads a missing file as zeros, so each file is opened first
    foreach (files[index]) begin
      handle = $fopen({folder, files[index]}, "r");
      if (handle == 0) begin
        fail({"case file missing: ", folder, files[index]});
        finish_bench();
      end
      $fclose(handle);
    end
    for (int index = 0; index < 32; index++) info[index] = 'x;
    $readmemh({folder, "info.hex"}, info);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "bursts.hex"}, bursts);
    if ($isunknown(info[0]) || $isunknown(info[1])) begin
      fail({"case files missing or unreadable: ", folder});
      finish_bench();
    end
    sample_count = info[0];
    burst_count = info[1];
    if (sample_count > MAX_SAMPLES || burst_count > MAX_BURSTS || $isunknown(samples[sample_count-1])) begin
      fail({"case files inconsistent: ", folder});
      finish_bench();
    end
    for (int index = 0; index < MAX_BURSTS; index++) burst_matched[index] = 1'b0;
    case_loaded = 1'b1;
    noise_input = 1'b0;
    $display("case %s: %0d samples, %0d bursts", name, sample_count, burst_count);
  endtask

  function automatic logic [7:0] record_byte(input int burst, input int position);
    return bursts[burst][511 - 8 * position -: 8];
  endfunction

  // Flags: bit 0 reported, 1 must decode, 2 beam, 3 bank, 4 decodes in the model's ideal receiver,
  // 5 bytes 32 on hold the exact decode of saturated soft symbols, 6 the CRC verdict of that decode,
  // 7 may be reported or lost, as the test decides
  function automatic bit record_flag(input int burst, input int position);
    logic [7:0] flags;
    flags = record_byte(burst, 0);
    return flags[position];
  endfunction

  function automatic logic [31:0] record_word(input int burst, input int position);
    return {record_byte(burst, position), record_byte(burst, position + 1), record_byte(burst, position + 2),
            record_byte(burst, position + 3)};
  endfunction

  function automatic logic [127:0] info_code(input int base);
    return {info[base], info[base + 1], info[base + 2], info[base + 3]};
  endfunction

  // SAMPLE FEED

  task automatic drive_sample(input int number);
    logic [23:0] word;
    if (case_loaded && number >= 0 && number < sample_count) begin
      word = samples[number];
    end else if (noise_input) begin
      word = 24'($urandom);
    end else begin
      word = '0;
    end
    {b0_i, b0_q, b1_i, b1_q} = word;
  endtask

  initial begin : sample_feed
    forever begin
      @(posedge smp_clk);
      if (feeding) begin
        sample_now = feed_index;
        if (feed_index == 0) sample_cycle_first = core_cycle;
        if (case_loaded && feed_index == sample_count - 1) sample_cycle_last = core_cycle;
        if (feed_index == watch_sample) watch_cycle = core_cycle;
      end
      // Inputs change inside the window that the port timing allows (5 to 60 ns after the edge)
      #30.0;
      if (release_request) begin
        core_rst_n = 1'b1;
        release_request = 1'b0;
        release_time_ps = longint'($realtime * 1000.0);
        feeding = 1'b1;
        feed_index = 0;
      end else if (feeding) begin
        feed_index++;
      end
      drive_sample(feeding ? feed_index : -1);
    end
  end

  task automatic wait_sample(input int number);
    while (sample_now < number) @(posedge smp_clk);
  endtask

  // RESETS
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    feeding = 1'b0;
    sample_now = -1;
    notice_bits[0] = 1'b1;
    link_reset();
  endtask

  task automatic assert_host_reset();
    host_rst_n = 1'b0;
    notice_bits[1] = 1'b1;
    link_reset();
  endtask

  // Releases the core reset on the smp_clk edge that lets it be low exactly low_ns (at least the minimum)
  task automatic core_reset_pulse(input real low_ns);
    real started;
    started = $realtime;
    assert_core_reset();
    release_core_reset_after(started, low_ns);
  endtask

  task automatic release_core_reset_after(input real started, input real low_ns);
    while ($realtime + 30.0 < started + low_ns) begin
      @(posedge smp_clk);
    end
    // the feed process releases at the next edge plus 30 ns
    release_request = 1'b1;
    wait (core_rst_n === 1'b1);
    core_release_cycle = host_cycle;
  endtask

  // Asserts the core reset so that its release, 30 ns after an smp_clk edge, comes exactly low_ns later
  task automatic core_reset_exact(input real low_ns);
    int periods;
    @(posedge smp_clk);
    periods = int'($ceil((low_ns - 30.0) / (2.0 * smp_half_ns)));
    #(30.0 + periods * 2.0 * smp_half_ns - low_ns);
    assert_core_reset();
    repeat (periods) @(posedge smp_clk);
    release_request = 1'b1;
    wait (core_rst_n === 1'b1);
    core_release_cycle = host_cycle;
  endtask

  task automatic host_reset_pulse(input real low_ns);
    assert_host_reset();
    #(low_ns);
    host_rst_n = 1'b1;
    host_release_cycle = host_cycle;
  endtask

  // HOST LINK
  task automatic link_reset();
    reset_since_edge = 1'b1;
    hi_queue.delete();
    hi_last.delete();
    hi_queued = hi_sent;
    drop_partial_report();
    orphan_pending_reads();
    ready_wait_from = -1;
  endtask

  initial begin : host_clock_and_link
    #3.333;
    forever begin
      if (host_enable) begin
        host_edge();
        host_clk = 1'b1;
      end
      // Host inputs change 4 ns after the edge (hold 2 ns, setup to 9 ns)
      #4.0;
      if (host_enable) host_drive();
      #6.0;
      host_clk = 1'b0;
      #10.0;
      host_enable = !clocks_held;
    end
  end

  // Everything here reads the pins just before the rising edge, as the chip's flip-flops see them
  task automatic host_edge();
    bit in_reset;
    bit moved_in;
    bit moved_out;
    if (before_reset) return;
    in_reset = !core_rst_n || !host_rst_n;
    moved_in = hi_valid && hi_ready;
    moved_out = ho_valid && ho_ready;

    // From a random power-up state the reset acts on the flip-flops at the first clock edge
    // in reset, so the pins are judged only from the third host edge on.
    if (power_up_edges < 3) power_up_edges++;
    if (in_reset && hi_ready && power_up_edges >= 3) fail("hi_ready high while a domain is in reset");
    if (in_reset && ho_valid && power_up_edges >= 3) fail("ho_valid high while a domain is in reset");
    if ($isunknown({hi_ready, ho_valid}) && core_rst_n && host_rst_n) fail("hi_ready or ho_valid unknown");
    if (previous_ho_valid && !previous_ho_moved && !reset_since_edge && !in_reset) begin
      if (!ho_valid) fail("ho_valid fell before its byte moved");
      else if (ho_data !== previous_ho_data) fail($sformatf("ho_data changed from %02h to %02h before it moved", previous_ho_data, ho_data));
    end

    // hi_ready must rise within 20 host cycles of the later release
    if (!in_reset && ready_wait_from < 0 && (host_release_cycle >= 0 || core_release_cycle >= 0)) begin
      ready_wait_from = host_cycle;
      host_release_cycle = -1;
      core_release_cycle = -1;
    end
    if (ready_wait_from >= 0) begin
      if (hi_ready) begin
        ready_wait_from = -1;
      end else if (host_cycle - ready_wait_from > READY_WITHIN_CYCLES && !bist_running) begin
        fail("hi_ready did not rise within 20 host_clk cycles of the reset release");
        ready_wait_from = -1;
      end
    end

    // hi_ready may rise when the BIST report is written, a few cycles before it shows at ho_data
    if (bist_running && hi_ready && host_cycle - bist_started_cycle > BIST_QUIET_CYCLES && !bist_report_shown) begin
      if (bist_ready_cycle < 0) bist_ready_cycle = host_cycle;
      if (host_cycle - bist_ready_cycle > BIST_QUIET_CYCLES) begin
        fail("hi_ready high during BIST with no BIST report following");
        bist_running = 1'b0;
      end
    end

    if (moved_in && !in_reset) begin
      if (hi_queue.size() == 0) begin
        fail("hi_ byte moved with nothing offered");
      end else begin
        hi_sent++;
        if (hi_last[0]) begin
          packet_end_sample = sample_now;
          packet_end_cycle = host_cycle;
          packet_end_time = $realtime;
          if (bist_packet_pending) begin
            bist_packet_pending = 1'b0;
            bist_running = 1'b1;
            bist_started_cycle = host_cycle;
            bist_report_shown = 1'b0;
            bist_ready_cycle = -1;
          end
        end
        void'(hi_queue.pop_front());
        void'(hi_last.pop_front());
      end
    end

    if (ho_valid && !in_reset && report_position() == 0 && !report_start_seen) begin
      report_start_seen = 1'b1;
      report_start_cycle = core_cycle;
      if (bist_running && reports_done >= bist_reports_before) bist_report_shown = 1'b1;
    end
    if (moved_out && !in_reset) begin
      receive_byte(ho_data);
    end

    previous_ho_valid = ho_valid && !in_reset;
    previous_ho_data = ho_data;
    previous_ho_moved = moved_out;
    reset_since_edge = 1'b0;
    host_cycle++;
  endtask

  task automatic host_drive();
    if (hi_queue.size() > 0 && ($urandom_range(99) >= hi_stall_percent)) begin
      hi_valid = 1'b1;
      hi_data = hi_queue[0];
    end else begin
      hi_valid = 1'b0;
      hi_data = 8'($urandom);
    end
    if (ho_pulses > 0) begin
      ho_ready = 1'b1;
      ho_pulses--;
    end else if (ho_hold) begin
      ho_ready = 1'b0;
    end else begin
      ho_ready = ($urandom_range(99) >= ho_stall_percent);
    end
  endtask

  task automatic queue_bytes(input logic [7:0] bytes [$]);
    foreach (bytes[index]) begin
      hi_queue.push_back(bytes[index]);
      hi_last.push_back(index == bytes.size() - 1);
    end
    hi_queued += bytes.size();
  endtask

  task automatic send_bytes(input logic [7:0] bytes [$]);
    int target;
    longint limit;
    queue_bytes(bytes);
    target = hi_queued;
    limit = host_cycle + 200000;
    while (hi_sent < target && hi_queued >= target) begin
      @(posedge host_clk);
      if (host_cycle > limit) begin
        fail("packet not taken within 4 ms");
        finish_bench();
      end
    end
  endtask

  function automatic void frame(input logic [7:0] kind, input logic [7:0] payload [$], output logic [7:0] bytes [$]);
    logic [7:0] check;
    check = kind + 8'(payload.size());
    foreach (payload[index]) check += payload[index];
    bytes = {PACKET_START, kind, 8'(payload.size())};
    foreach (payload[index]) bytes.push_back(payload[index]);
    bytes.push_back(check);
  endfunction

  task automatic write_regs(input logic [7:0] address, input logic [7:0] values [$]);
    logic [7:0] payload [$];
    logic [7:0] bytes [$];
    payload = {address};
    foreach (values[index]) payload.push_back(values[index]);
    frame(TYPE_WRITE, payload, bytes);
    send_bytes(bytes);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [7:0] value);
    write_regs(address, {value});
  endtask

  task automatic write_code(input logic [127:0] code);
    logic [7:0] values [$];
    for (int index = 0; index < 16; index++) values.push_back(code[8 * index +: 8]);
    write_regs(8'h00, values);
  endtask

  // REPORT PARSER
  function automatic int report_position();
    return report_bytes.size();
  endfunction

  function automatic void drop_partial_report();
    report_bytes.delete();
    report_start_seen = 1'b0;
  endfunction

  task automatic receive_byte(input logic [7:0] value);
    int length;
    if (report_bytes.size() == 0 && value != REPORT_START) begin
      fail($sformatf("report START expected, got %02h", value));
      report_start_seen = 1'b0;
      return;
    end
    report_bytes.push_back(value);
    if (report_bytes.size() < 4) return;
    length = report_bytes[2];
    if (report_bytes.size() < length + 4) return;
    report_complete();
    report_bytes.delete();
    report_start_seen = 1'b0;
  endtask

  task automatic report_complete();
    logic [7:0] kind;
    logic [7:0] check;
    logic [7:0] payload [$];
    kind = report_bytes[1];
    check = kind + report_bytes[2];
    for (int index = 3; index < report_bytes.size() - 1; index++) begin
      payload.push_back(report_bytes[index]);
      check += report_bytes[index];
    end
    reports_done++;
    report_words += (report_bytes.size() + 3) / 4;
    if (check != report_bytes[report_bytes.size() - 1]) begin
      fail($sformatf("report type %02h has CHECK %02h, expected %02h", kind, report_bytes[report_bytes.size() - 1], check));
      return;
    end
    if (kind != REPORT_NOTICE && notice_bits != 2'b00) begin
      fail($sformatf("report type %02h before the NOTICE of a reset", kind));
    end
    case (kind)
      REPORT_NOTICE: begin
        notices_seen++;
        if (payload.size() != 1) fail($sformatf("NOTICE with LEN %0d", payload.size()));
        else if (notice_bits == 2'b00) fail($sformatf("NOTICE %02h with no reset", payload[0]));
        else if (payload[0] != {6'b0, notice_bits}) fail($sformatf("NOTICE CAUSE %02h, expected %02h", payload[0], notice_bits));
        notice_bits = 2'b00;
      end
      REPORT_STATUS: status_report(payload);
      REPORT_BIST: begin
        if (payload.size() != 3) fail($sformatf("BIST report with LEN %0d", payload.size()));
        else bist_results.push_back({payload[0], payload[1], payload[2]});
        bist_running = 1'b0;
      end
      REPORT_BURST: burst_report(payload);
      default: fail($sformatf("report of unknown type %02h", kind));
    endcase
  endtask

  // READS
  typedef struct {
    int          ticket;
    logic [7:0]  address;
    int          count;
    bit          check;
    logic [127:0] expect_data;
  } read_request_t;

  read_request_t pending_reads [$];
  read_request_t orphan_reads [$];
  logic [127:0]  answers [int];
  int            next_ticket = 0;

  function automatic void orphan_pending_reads();
    foreach (pending_reads[index]) orphan_reads.push_back(pending_reads[index]);
    pending_reads.delete();
  endfunction

  function automatic logic [127:0] pack_bytes(input logic [7:0] payload [$], input int first);
    logic [127:0] value;
    value = '0;
    for (int index = first; index < payload.size() && index - first < 16; index++) value[8 * (index - first) +: 8] = payload[index];
    return value;
  endfunction

  task automatic status_report(input logic [7:0] payload [$]);
    read_request_t request;
    logic [127:0] data;
    if (pending_reads.size() > 0 && payload.size() == pending_reads[0].count + 1 && payload[0] == pending_reads[0].address) begin
      request = pending_reads.pop_front();
    end else begin
      foreach (orphan_reads[index]) begin
        if (payload.size() == orphan_reads[index].count + 1 && payload[0] == orphan_reads[index].address) begin
          $display("note: STATUS of a READ sent before a reset arrived whole after it");
          orphan_reads.delete(index);
          return;
        end
      end
      if (pending_reads.size() == 0) fail($sformatf("STATUS report with no READ outstanding (ADDR %02h LEN %0d)", payload[0], payload.size()));
      else fail($sformatf("STATUS ADDR %02h LEN %0d, expected ADDR %02h LEN %0d", payload[0], payload.size(),
                          pending_reads[0].address, pending_reads[0].count + 1));
      return;
    end
    data = pack_bytes(payload, 1);
    if (request.check && data !== request.expect_data) begin
      fail($sformatf("STATUS of %02h..: %h, expected %h", request.address, data, request.expect_data));
    end
    answers[request.ticket] = data;
  endtask

  task automatic queue_read(input logic [7:0] address, input int count, input bit check, input logic [127:0] expect_data,
                            output int ticket);
    logic [7:0] bytes [$];
    read_request_t request;
    request.ticket = next_ticket;
    request.address = address;
    request.count = count;
    request.check = check;
    request.expect_data = expect_data;
    ticket = next_ticket;
    next_ticket++;
    pending_reads.push_back(request);
    frame(TYPE_READ, {address, 8'(count)}, bytes);
    queue_bytes(bytes);
  endtask

  task automatic wait_answer(input int ticket, output logic [127:0] data);
    longint limit;
    limit = host_cycle + 100000;
    while (!answers.exists(ticket)) begin
      @(posedge host_clk);
      if (host_cycle > limit) begin
        fail($sformatf("no STATUS for READ %0d within 2 ms", ticket));
        finish_bench();
      end
    end
    data = answers[ticket];
    answers.delete(ticket);
  endtask

  task automatic read_regs(input logic [7:0] address, input int count, output logic [127:0] data);
    int ticket;
    queue_read(address, count, 1'b0, '0, ticket);
    wait_answer(ticket, data);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [7:0] value);
    logic [127:0] data;
    read_regs(address, 1, data);
    value = data[7:0];
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [7:0] value, input string what);
    logic [7:0] actual;
    read_reg(address, actual);
    if (actual !== value) fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, actual, value));
  endtask

  // The four bytes come from one instant, taken when the READ's CHECK reaches the core
  task automatic check_sample_number(input string what);
    logic [127:0] data;
    int value;
    int at_check;
    int offset;
    read_regs(8'h2D, 4, data);
    value = {data[7:0], data[15:8], data[23:16], data[31:24]};
    at_check = packet_end_sample;
    if (data[7:4] != 4'h0) fail($sformatf("%s: SAMPLE_NUMBER top nibble %h", what, data[7:4]));
    // The core may not have taken the sample at the pins yet, so the value can lag by two, modulo 2^28
    offset = (value - at_check) & 32'h0FFF_FFFF;
    if (offset >= 32'h0800_0000) offset -= 32'h1000_0000;
    if (offset < -2 || offset > 1) begin
      fail($sformatf("%s: SAMPLE_NUMBER %0d, samples captured at the READ's CHECK %0d", what, value, at_check));
    end
  endtask

  // BIST
  task automatic start_bist(input bit self_test, input int queued_reports);
    logic [7:0] bytes [$];
    frame(TYPE_BIST, {8'(self_test)}, bytes);
    bist_reports_before = reports_done + queued_reports;
    bist_packet_pending = 1'b1;
    queue_bytes(bytes);
  endtask

  task automatic wait_bist(output logic [23:0] result);
    longint limit;
    limit = host_cycle + 50000;
    while (bist_results.size() == 0) begin
      @(posedge host_clk);
      if (host_cycle > limit) begin
        fail("no BIST report within 1 ms");
        finish_bench();
      end
    end
    result = bist_results.pop_front();
  endtask

  // BURST REPORTS
  function automatic int signed_difference(input logic [31:0] actual, input logic [31:0] expected);
    logic [31:0] difference;
    difference = actual - expected;
    return $signed(difference);
  endfunction

  task automatic burst_report(input logic [7:0] payload [$]);
    logic [7:0]  flags;
    logic [31:0] arrival;
    logic [15:0] doppler;
    logic [7:0]  peak;
    logic [7:0]  bits;
    int          found;
    int          error;
    string       text;
    burst_reports++;
    if (payload.size() < 10) begin
      fail($sformatf("BURST report with LEN %0d", payload.size()));
      return;
    end
    flags = payload[0];
    arrival = {payload[2], payload[3], payload[4], payload[5]};
    doppler = {payload[6], payload[7]};
    peak = payload[8];
    bits = payload[9];
    text = $sformatf("BURST beam %0d channel %0d arrival %08h doppler %04h peak %02h bits %0d crc %0d",
                     flags[1], payload[1], arrival, doppler, peak, bits, flags[0]);
    $display("%0.1f ns: %s", $realtime, text);
    if (payload.size() != 10 + bits / 8 || bits % 8 != 0) fail($sformatf("%s: LEN %0d does not suit BITS", text, payload.size()));
    if (flags[7:3] != 5'b0) fail($sformatf("%s: FLAGS %02h has undefined bits set", text, flags));
    if (payload[1] >= num_channels) fail($sformatf("%s: no such channel", text));
    if (peak == 8'h00 || peak[7:4] > 4'd12) fail($sformatf("%s: PEAK %02h is no non-coherent sum", text, peak));
    if (noise_scene) begin
      noise_report(text, flags, bits);
      return;
    end

    found = -1;
    for (int index = 0; index < burst_count; index++) begin
      error = signed_difference(arrival, record_word(index, 4));
      if (record_flag(index, 2) == flags[1] && error <= int'(record_byte(index, 10)) && -error <= int'(record_byte(index, 10))) begin
        found = index;
      end
    end
    if (found < 0 && strays_allowed && !flags[0]) begin
      $display("  matches no burst, CRC failed: counted as a report without a burst");
      stray_reports++;
      return;
    end
    if (found < 0) begin
      fail($sformatf("%s matches no burst that was sent", text));
      return;
    end
    error = signed_difference(arrival, record_word(found, 4));
    $display("  burst %0d: arrival error %0d/16 sample, doppler error %0d", found, error,
             $signed(16'(doppler - {record_byte(found, 8), record_byte(found, 9)})));
    if (burst_matched[found]) begin
      fail($sformatf("%s: burst %0d reported twice", text, found));
      return;
    end
    burst_matched[found] = 1'b1;
    if (found == 0) burst_start_cycle = report_start_cycle;
    burst_payloads[found] = payload;
    if (!record_flag(found, 0) && !record_flag(found, 7)) fail($sformatf("%s: burst %0d must not be reported here", text, found));
    if (flags[2] != record_flag(found, 3)) fail($sformatf("%s: code bank %0d, expected %0d", text, flags[2], record_flag(found, 3)));
    if (bits != record_byte(found, 1) - 8'd16) fail($sformatf("%s: BITS %0d, expected %0d", text, bits, record_byte(found, 1) - 16));
    error = $signed(16'(doppler - {record_byte(found, 8), record_byte(found, 9)}));
    if (error > int'(record_byte(found, 11)) || -error > int'(record_byte(found, 11))) fail($sformatf("%s: DOPPLER off by %0d", text, error));
    if (info[24][7:4] == 4'hF && record_byte(found, 16)[0]) held_loop_fields(text, found, arrival, doppler, peak);
    if (record_byte(found, 16)[1] && peak != record_byte(found, 17)) begin
      fail($sformatf("%s: PEAK %02h, the detection that last restarts the channel gives %02h", text, peak, record_byte(found, 17)));
    end
    if (record_flag(found, 1) && !flags[0]) fail($sformatf("%s: burst %0d must decode but CRC failed", text, found));
    if (flags[0]) begin
      for (int index = 0; index < bits / 8 && 10 + index < payload.size(); index++) begin
        if (payload[10 + index] !== record_byte(found, 32 + index)) begin
          fail($sformatf("%s: claims CRC correct but data byte %0d is %02h, sent %02h", text, index, payload[10 + index],
                         record_byte(found, 32 + index)));
          break;
        end
      end
    end

    // Exact decode
    if (record_flag(found, 5)) begin
      if (flags[0] != record_flag(found, 6)) begin
        fail($sformatf("%s: CRC flag %0d, the exact decode gives %0d", text, flags[0], record_flag(found, 6)));
      end
      for (int index = 0; index < bits / 8 && 10 + index < payload.size(); index++) begin
        if (payload[10 + index] !== record_byte(found, 32 + index)) begin
          fail($sformatf("%s: data byte %0d is %02h, the exact decode gives %02h", text, index, payload[10 + index],
                         record_byte(found, 32 + index)));
          break;
        end
      end
    end
  endtask

  // A report from a channel that started on noise has the scene's length and bank, and a failed CRC flag
  task automatic noise_report(input string text, input logic [7:0] flags, input logic [7:0] bits);
    if (bits != info[4] - 16) fail($sformatf("%s: BITS %0d, expected %0d", text, bits, info[4] - 16));
    if (flags[2] != 1'b1) fail($sformatf("%s: code bank %0d, expected 1", text, flags[2]));
    if (flags[0]) fail($sformatf("%s: a report on noise alone claims a correct CRC", text));
    else noise_crc_failed++;
  endtask

  // With the frequency loop at shift 15 a step is cross x 64 >> 15, at most one frequency LSB for a cross
  // product of 5-bit sums, and there is one step a segment over at most HEADER_LEN periods. DOPPLER drops the
  // low four bits, so it stays within HEADER_LEN / 4 + 1 units of the refined bin, while one step of the bin
  // fraction is 16 units. PEAK comes straight from the search sums and must be exact. The code loop acts only
  // when abs(E - L) exceeds abs(P_i) + abs(P_q), about a third of a chip off, and a channel that starts from
  // the refined code phase stays inside that, so ARRIVAL must be the refined arrival time exactly.
  task automatic held_loop_fields(input string text, input int found, input logic [31:0] arrival, input logic [15:0] doppler,
                                  input logic [7:0] peak);
    int error;
    int bound;
    if (arrival != record_word(found, 20)) fail($sformatf("%s: ARRIVAL %08h, the refined code phase gives %08h", text, arrival, record_word(found, 20)));
    error = $signed(16'(doppler - {record_byte(found, 18), record_byte(found, 19)}));
    bound = int'(record_byte(found, 2)) / 4 + 1;
    if (peak != record_byte(found, 17)) fail($sformatf("%s: PEAK %02h, the search gives %02h", text, peak, record_byte(found, 17)));
    if (error > bound || -error > bound) begin
      fail($sformatf("%s: DOPPLER %04h, the refined bin gives %02h%02h", text, doppler, record_byte(found, 18), record_byte(found, 19)));
    end
  endtask

  function automatic int bursts_to_report();
    int count;
    count = 0;
    for (int index = 0; index < burst_count; index++) if (record_flag(index, 0) && !burst_matched[index]) count++;
    return count;
  endfunction

  // The limit counts core cycles from the scene's power-up
  task automatic wait_reports(input longint cycle_limit);
    while (bursts_to_report() > 0 && scene_cycles() < cycle_limit) @(posedge host_clk);
    for (int index = 0; index < burst_count; index++) begin
      if (record_flag(index, 0) && !burst_matched[index]) begin
        fail($sformatf("burst %0d (beam %0d, arrival %08h) was not reported by core cycle %0d", index,
                       record_flag(index, 2), record_word(index, 4), cycle_limit));
      end
    end
  endtask

  // START-UP
  // A later scene starts from both resets, so the bench forgets what the last scene left in flight
  task automatic clear_scene_state();
    feeding = 1'b0;
    sample_now = -1;
    case_loaded = 1'b0;
    noise_input = 1'b1;
    noise_scene = 1'b0;
    strays_allowed = 1'b0;
    accept_orphans = 1'b0;
    for (int index = 0; index < MAX_BURSTS; index++) burst_matched[index] = 1'b0;
    burst_payloads.delete();
    burst_count = 0;
    burst_reports = 0;
    stray_reports = 0;
    noise_crc_failed = 0;
    reports_done = 0;
    report_words = 0;
    pending_reads.delete();
    orphan_reads.delete();
    answers.delete();
    bist_results.delete();
    bist_packet_pending = 1'b0;
    bist_running = 1'b0;
    hi_stall_percent = 0;
    ho_stall_percent = 0;
    ho_hold = 1'b0;
    ho_pulses = 0;
    watch_sample = -1;
    watch_cycle = -1;
    sample_cycle_first = -1;
    sample_cycle_last = -1;
    burst_start_cycle = -1;
    packet_end_sample = -1;
    packet_end_cycle = -1;
  endtask

  // Both resets fall just after time zero, so that every asynchronous reset sees its edge
  // An event-driven simulator resets an asynchronous-reset flip-flop only at the falling edge of its
  // reset or at a clock edge in reset, whereas the silicon's reset acts on its level. From a random
  // power-up state a reset synchronizer's output can start low and then never falls, so registers behind
  // a closed clock gate would keep their power-up values. The pins therefore stay high for three
  // sample clocks, which brings every synchronizer's output high, before the resets fall; the pins are
  // not judged in that time.
  localparam real POWER_UP_HIGH_NS = 400.0;

  task automatic power_up();
    logic [7:0] value;
    if (before_reset) #(POWER_UP_HIGH_NS);
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    before_reset = 1'b0;
    clear_scene_state();
    notice_bits = 2'b11;
    link_reset();
    #(CORE_RESET_NS + 100.0);
    host_rst_n = 1'b1;
    host_release_cycle = host_cycle;
    release_core_reset_after(0.0, 0.0);
    read_reg(8'h31, value);
    num_channels = value;
    $display("NUM_CHANNELS %0d", num_channels);
    if (num_channels < 8 || num_channels > 16) begin
      fail($sformatf("CHANNELS reads %0d, outside 8 to 16", num_channels));
      finish_bench();
    end
    expect_reg(8'h20, 8'hB5, "ID");
  endtask

  // Settings that every burst case uses: its code in the next bank, committed at sample 512, and the
  // first floor judged at 0xFF because it is taken while the delay line fills, unless info word 25 bit 0
  // asks for the scene's THRESHOLD from the start
  task automatic scene_setup(input string name);
    load_case(name);
    write_code(info_code(16));
    write_reg(8'h10, 8'h01);
    write_regs(8'h11, {info[25][0] ? 8'(info[5]) : 8'hFF, 8'(info[2]), 8'(info[3]), 8'(info[4]), 8'(info[6])});
    write_reg(8'h16, 8'(info[7]));
    if (info[24] != 0) write_reg(8'h18, 8'(info[24]));
    if (sample_now >= 500) fail("start-up settings late for the boundary at 512");
    wait_sample(520);
    if (!info[25][0]) write_reg(8'h11, 8'(info[5]));
    expect_reg(8'h10, 8'h04, "code committed at 512");
  endtask

  task automatic scene_power_up(input string name);
    power_up();
    scene_setup(name);
  endtask

  task automatic quiet_search();
    write_reg(8'h17, 8'h00);
  endtask

  task automatic check_counters(input string what, input int bursts_seen, input int lost);
    logic [127:0] data;
    read_regs(8'h21, 12, data);
    if (data[7:0] & 8'h08) fail({what, ": STATUS shows an overrun"});
    if (data[31:24] != 0) fail($sformatf("%s: OVERRUNS %0d", what, data[31:24]));
    if (data[39:32] != 0) fail($sformatf("%s: CAND_FULL %0d", what, data[39:32]));
    if (data[63:56] != 8'(bursts_seen)) fail($sformatf("%s: BURSTS %0d, reports seen %0d", what, data[63:56], bursts_seen));
    if (data[71:64] != 0) fail($sformatf("%s: PKT_ERRORS %0d", what, data[71:64]));
    if (data[87:80] != 8'(lost)) fail($sformatf("%s: REPORTS_LOST %0d, expected %0d", what, data[87:80], lost));
    $display("%s: CAND_EXPIRED %0d CAND_MERGED %0d CFG_REFUSED %0d", what, data[47:40], data[55:48], data[79:72]);
  endtask

  // REGISTER RESET VALUES
  task automatic check_reset_values(input string what);
    logic [127:0] data;
    logic [7:0]   expected [0:63];
    logic [7:0]   actual;
    for (int index = 0; index < 64; index++) expected[index] = 8'h00;
    for (int index = 0; index < 16; index++) expected[index] = DEFAULT_CODE[8 * index +: 8];
    expected[8'h11] = 8'h60;
    expected[8'h12] = 8'd2;
    expected[8'h13] = 8'd6;
    expected[8'h14] = 8'd96;
    expected[8'h15] = 8'd3;
    expected[8'h17] = 8'h03;
    expected[8'h18] = 8'h64;
    expected[8'h20] = 8'hB5;
    expected[8'h31] = 8'(num_channels);
    for (int block = 0; block < 4; block++) begin
      read_regs(8'(16 * block), 16, data);
      for (int index = 0; index < 16; index++) begin
        int address;
        address = 16 * block + index;
        actual = data[8 * index +: 8];
        if (address == 8'h16) begin
          if (actual[7:5] != 3'b000 || actual[4:0] == 5'd0) fail($sformatf("%s: AGC reads %02h", what, actual));
        end else if (address >= 8'h2D && address <= 8'h30) begin
          if (address == 8'h2D && actual[7:4] != 4'h0) fail($sformatf("%s: SAMPLE_NUMBER top byte %02h", what, actual));
        end else if (actual !== expected[address]) begin
          fail($sformatf("%s: register %02h reads %02h, reset value %02h", what, address, actual, expected[address]));
        end
      end
    end
  endtask

  // TESTS
  task automatic run_scene();
    case (scene_name)
      "workload":      test_workload();
      "long_burst":    test_long_burst();
      "acquisition":   test_acquisition();
      "config":        test_config();
      "crowd":         test_crowd();
      "mbist":         test_mbist();
      "mbist_traffic": test_mbist_traffic();
      "host_link":     test_host_link();
      "reset_core":    test_reset_core();
      "reset_host":    test_reset_host();
      "reset_both":    test_reset_both();
      "noise":         test_noise();
      "read_snapshot": test_read_snapshot();
      "doppler_edge":  test_doppler_edge();
      "lone_sidelobe": test_lone("lone_sidelobe");
      "lone_neighbour": test_lone("lone_neighbour");
      "lone_partial":  test_lone("lone_partial");
      "lone_flanked":  test_lone("lone_flanked");
      "late_replace":  test_lone("late_replace");
      "pair_between":  test_lone("pair_between");
      "replace_once":  test_lone("replace_once");
      "replace_busy":  test_lone("replace_busy");
      "displace_older": test_lone("displace_older");
      "requeue_older": test_lone("requeue_older");
      "restart_window": test_lone("restart_window");
      "reset_offer":   test_reset_offer();
      "reset_write":   test_reset_write();
      default: begin
        fail({"unknown scene ", scene_name});
        finish_bench();
      end
    endcase
  endtask

  // Every scene counts its cycle limits from its own power-up, which comes 400 ns before the resets fall in
  // the first scene and at the resets in later ones
  task automatic run_test();
    int start;
    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == "+") begin
        scene_names.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
    foreach (scene_names[index]) begin
      scene_name = scene_names[index];
      watchdog_cycles = 200000;
      scene_start_cycle = index == 0 ? 0 : core_cycle - longint'(POWER_UP_HIGH_NS / (2.0 * core_half_ns));
      void'($urandom(seed));
      $display("scene %s", scene_name);
      run_scene();
      $display("scene %s ends with %0d errors", scene_name, scene_errors.exists(scene_name) ? scene_errors[scene_name] : 0);
    end
  endtask

  // Watchdog in core cycles for the whole run
  longint watchdog_cycles = 200000;

  initial begin : watchdog
    #10.0;
    while (scene_cycles() < watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog: %s still running at core cycle %0d of the scene", scene_name, scene_cycles()));
    finish_bench();
  end

  // Noise alone at four times the floor, so that many channels start on noise detections. The search stops
  // at info[9] and the noise runs on until every channel has finished. A channel that takes a noise boundary
  // for the header reversal and passes its confirmation reports, and that report must fail its CRC.
  task automatic test_noise();
    logic [7:0] value;
    watchdog_cycles = 190000;
    scene_power_up("noise");
    noise_scene = 1'b1;
    hi_stall_percent = 10;
    ho_stall_percent = 10;
    wait_sample(info[8]);
    write_reg(8'h17, 8'h00);
    if (sample_now >= info[9] - 8) fail("search stop not written before its boundary");
    wait_sample(sample_count);
    read_reg(8'h2C, value);
    if (value != 8'd0) fail($sformatf("CHANNELS_BUSY %0d when the noise ends", value));
    // The last channel's decode takes at most 4,096 cycles, about 241 samples
    wait_sample(sample_count + 256);
    check_counters("noise", burst_reports, 0);
    $display("noise: %0d BURST reports, %0d with a failed CRC flag", burst_reports, noise_crc_failed);
    if (burst_reports == 0) fail("no report on noise alone, so no CRC flag was checked");
  endtask

  // Sustained run: every channel tracks at once, then the decoder works through them while reports stream
  task automatic test_workload();
    logic [7:0] value;
    real figure;
    int accepted;
    watchdog_cycles = 50000;
    power_up();
    scene_setup($sformatf("workload/n%02d", num_channels));
    hi_stall_percent = 20;
    ho_stall_percent = 20;
    wait_sample(info[8]);
    read_reg(8'h2C, value);
    $display("CHANNELS_BUSY %0d at sample %0d", value, sample_now);
    if (value != 8'(num_channels)) fail($sformatf("CHANNELS_BUSY %0d during the peak, expected every channel (%0d)", value, num_channels));
    // Overlapping bursts interfere, since a data symbol is two chips long; the check is that every burst
    // is reported exactly once with its beam, arrival time, Doppler and length, and that a report that
    // claims CRC correct carries the payload that was sent
    wait_reports(48000);
    wait_sample(sample_count);
    read_reg(8'h24, value);
    accepted = sample_count - value;
    figure = real'(sample_cycle_last - sample_cycle_first) / real'(accepted - 1);
    $display("FIGURE cycles_per_sample %0.3f", figure);
    check_counters("workload", burst_reports, 0);
    $display("workload ends at core cycle %0d", core_cycle);
  endtask

  // One 248-bit burst into an idle decoder gives the decode latency. Its twin on beam 0, one integration
  // later, is tracked by the next channel and must give the same report, bar CHANNEL, the beam and the
  // arrival time moved by the delay. The two channels start at turns a few samples apart, so their loops
  // may end a little apart: 2/16 sample and 2 DOPPLER units are allowed, twice what the design showed here.
  // Two later bursts, one on each beam, carry channel errors that put many of the decoder's decisions at
  // or near a tie, and their reports must carry the model's decode exactly.
  task automatic test_long_burst();
    logic [7:0]  value;
    logic [7:0]  first [$];
    logic [7:0]  second [$];
    int          shift;
    int          drift;
    watchdog_cycles = 143000;
    scene_power_up("long_burst");
    watch_sample = record_word(0, 12);
    wait_reports(141000);
    if (burst_matched[0] && burst_matched[1]) begin
      first = burst_payloads[0];
      second = burst_payloads[1];
      shift = {second[2], second[3], second[4], second[5]} - {first[2], first[3], first[4], first[5]};
      if (second[1] != first[1] + 8'd1) fail($sformatf("twin burst on channel %0d after channel %0d", second[1], first[1]));
      if (shift > 16 * info[9] + 2 || shift < 16 * info[9] - 2) begin
        fail($sformatf("twin burst arrival moved by %0d/16, delay %0d samples", shift, info[9]));
      end
      drift = $signed(16'({second[6], second[7]} - {first[6], first[7]}));
      if (drift > 2 || drift < -2) fail($sformatf("twin burst DOPPLER %0d units from the first", drift));
      first[0][1] = 1'b0;
      second[0][1] = 1'b0;
      for (int index = 2; index < 8; index++) begin
        first[index] = 8'h00;
        second[index] = 8'h00;
      end
      first[1] = 8'h00;
      second[1] = 8'h00;
      if (first != second) fail("twin burst report differs from the first beyond channel, beam and arrival");
    end
    if (burst_matched[0] && watch_cycle >= 0) begin
      $display("FIGURE decode_cycles %0d", burst_start_cycle - watch_cycle);
      if (burst_start_cycle - watch_cycle > 4096) fail("decode took more than 4,096 cycles");
    end
    check_counters("long_burst", burst_reports, 0);
    read_reg(8'h27, value);
    if (value == 0) fail("CAND_MERGED is 0 after one burst found in two integrations");
  endtask

  // Strong and weak bursts first found in different periods of their headers, at the four carrier phases
  task automatic test_acquisition();
    logic [7:0] value;
    watchdog_cycles = 40000;
    scene_power_up("acquisition");
    hi_stall_percent = 10;
    ho_stall_percent = 10;
    wait_sample(info[8]);
    check_sample_number("acquisition");
    wait_reports(38000);
    check_counters("acquisition", burst_reports, 0);
    read_reg(8'h27, value);
    if (value == 0) fail("CAND_MERGED is 0 with every burst found in two integrations");
  endtask

  // Settings and code change while a burst is tracked; refused writes leave the old values
  task automatic test_config();
    logic [127:0] data;
    logic [7:0]   value;
    watchdog_cycles = 46000;
    scene_power_up("config");
    wait_sample(info[8]);
    expect_reg(8'h2C, 8'd1, "first burst tracked before the changes");
    write_code(info_code(20));
    write_reg(8'h10, 8'h01);
    write_reg(8'h10, 8'h01);
    write_regs(8'h11, {8'(info[12]), 8'(info[9]), 8'(info[10]), 8'(info[11]), 8'(info[13])});
    expect_reg(8'h10, 8'h05, "commit pending");
    if (sample_now >= 1020) fail("the changes were not written before the boundary at 1,024");
    wait_sample(1040);
    expect_reg(8'h10, 8'h02, "banks swapped while the old bank is still tracked");

    // Out-of-range values
    write_reg(8'h14, 8'd250);
    write_reg(8'h14, 8'd100);
    write_reg(8'h14, 8'd16);
    write_reg(8'h11, 8'h0F);
    write_reg(8'h12, 8'd0);
    write_reg(8'h12, 8'd5);
    write_reg(8'h13, 8'd3);
    write_reg(8'h15, 8'd8);
    read_regs(8'h11, 5, data);
    if (data[39:0] != {8'(info[13]), 8'(info[11]), 8'(info[10]), 8'(info[9]), 8'(info[12])}) begin
      fail($sformatf("settings after refused writes: %h", data[39:0]));
    end
    expect_reg(8'h2A, 8'd8, "CFG_REFUSED after eight out-of-range values");

    // A code write to the bank that the tracked burst still uses
    wait_sample(info[14]);
    write_code(DEFAULT_CODE);
    expect_reg(8'h2A, 8'd24, "CFG_REFUSED after a code write to a bank in use");
    read_regs(8'h00, 16, data);
    if (data != info_code(16)) fail($sformatf("CODE reads %h after a refused write, expected %h", data, info_code(16)));

    wait_sample(info[15]);
    if (!burst_matched[0]) fail("first burst not reported before the code write that should now pass");
    expect_reg(8'h10, 8'h00, "old bank free");
    write_code(DEFAULT_CODE);
    read_regs(8'h00, 16, data);
    if (data != DEFAULT_CODE) fail($sformatf("CODE reads %h, written %h", data, DEFAULT_CODE));
    expect_reg(8'h2A, 8'd24, "CFG_REFUSED after a code write to a free bank");
    wait_reports(44000);
    check_counters("config", burst_reports, 0);
  endtask

  // More bursts than channels: each takes one channel, and the one found while all are held expires
  task automatic test_crowd();
    logic [7:0]   value;
    logic [127:0] data;
    int ticket;
    watchdog_cycles = 50000;
    power_up();
    scene_setup($sformatf("crowd/n%02d", num_channels));
    wait_sample(info[10]);
    ho_hold = 1'b1;
    fork
      begin
        wait_sample(info[9]);
        ho_hold = 1'b0;
      end
    join_none
    // HEADER_LEN 5 and no search from 1,536, so that no later period of any header is found
    write_reg(8'h13, 8'(info[11]));
    write_reg(8'h17, 8'h00);
    if (sample_now >= 1530) fail("search settings not written before the boundary at 1,536");
    // STATUS reports fill the report FIFO, so that finished channels stay allocated until the host reads
    for (int index = 0; index < 42; index++) queue_read(8'h00, 16, 1'b1, DEFAULT_CODE, ticket);
    queue_read(8'h20, 1, 1'b1, 128'hB5, ticket);
    wait_answer(ticket, data);
    wait_reports(49000);
    read_reg(8'h26, value);
    if (value == 0) fail("CAND_EXPIRED is 0 although a burst was found while every channel was held");
    check_counters("crowd", burst_reports, 0);
  endtask

  // BIST passes, and fails on every macro with the self-test setting; the sample count runs on
  task automatic test_mbist();
    logic [23:0]  result;
    logic [127:0] data;
    longint started;
    int     slow_start;
    watchdog_cycles = 30000;
    power_up();
    quiet_search();
    hi_stall_percent = 20;
    ho_stall_percent = 20;
    write_reg(8'h11, 8'h77);
    check_sample_number("before BIST");
    started = core_cycle;
    start_bist(1'b0, 0);
    wait_bist(result);
    $display("BIST took %0d core cycles", core_cycle - started);
    if (result != 24'h01_00_00) fail($sformatf("BIST report %06h, expected 010000", result));
    expect_reg(8'h21, 8'h03, "STATUS after a passing BIST");
    expect_reg(8'h22, 8'h00, "BIST_FAIL0 after a passing BIST");
    expect_reg(8'h23, 8'h00, "BIST_FAIL1 after a passing BIST");
    expect_reg(8'h11, 8'h77, "THRESHOLD kept through BIST");
    check_sample_number("after BIST");
    start_bist(1'b1, 0);
    wait_bist(result);
    if (result != 24'h02_FF_01) fail($sformatf("self-test BIST report %06h, expected 02FF01", result));
    expect_reg(8'h21, 8'h05, "STATUS after a self-test BIST");
    expect_reg(8'h22, 8'hFF, "BIST_FAIL0 after a self-test BIST");
    expect_reg(8'h23, 8'h01, "BIST_FAIL1 after a self-test BIST");
    check_sample_number("after the self-test BIST");
    expect_reg(8'h2B, 8'h00, "REPORTS_LOST with nothing tracked");

    // Overruns with core_clk at 15 periods a sample, which loses about one sample in 16
    slow_start = sample_now;
    core_half_ns = smp_half_ns / 15.0;
    wait_sample(slow_start + 256);
    core_half_ns = real'(core_half_ps) / 1000.0;
    wait_sample(sample_now + 4);
    read_regs(8'h21, 4, data);
    $display("OVERRUNS %0d after 256 samples at 15 core periods each", data[31:24]);
    if (data[7:0] != 8'h0D) fail($sformatf("STATUS %02h after overruns, expected 0D", data[7:0]));
    if (data[31:24] < 8'd8 || data[31:24] > 8'd17) fail($sformatf("OVERRUNS %0d after 256 samples at 15 core periods", data[31:24]));
    check_sample_number("after overruns");
  endtask

  // BIST started while a report drains and two bursts are tracked, then a burst found after it
  task automatic test_mbist_traffic();
    logic [23:0]  result;
    logic [127:0] data;
    int ticket;
    watchdog_cycles = 56000;
    scene_power_up("mbist_traffic");
    wait_sample(info[8]);
    expect_reg(8'h2C, 8'd2, "bursts tracked before BIST");
    ho_hold = 1'b1;
    queue_read(8'h00, 16, 1'b1, DEFAULT_CODE, ticket);
    while (!ho_valid) @(posedge host_clk);
    ho_pulses = 5;
    start_bist(1'b0, 1);
    repeat (150) @(posedge host_clk);
    ho_hold = 1'b0;
    wait_answer(ticket, data);
    wait_bist(result);
    if (result != 24'h01_00_00) fail($sformatf("BIST report %06h, expected 010000", result));
    expect_reg(8'h2B, 8'd2, "REPORTS_LOST after BIST abandoned two bursts");
    expect_reg(8'h2C, 8'd0, "CHANNELS_BUSY after BIST");
    check_sample_number("after BIST");
    wait_reports(54000);
    check_counters("mbist_traffic", burst_reports, 2);
  endtask

  // Steers the report FIFO's read pointer to the given word modulo 256, then holds ho_ready while READs of 12
  // registers arrive. Their answers take five words, so exactly 50 fit in 256 words with 11 free and any loss of
  // room shows. The next READ waits whole in the parser, and the 8-byte link FIFO holds one more.
  task automatic fill_report_fifo(input int target);
    logic [127:0] data;
    int words;
    int count;
    int first;
    int taken;
    int ticket;
    int last;
    int quiet;
    read_regs(8'h20, 1, data);
    words = (target - report_words) & 255;
    while (words > 0) begin
      if (words >= 8 || words == 6) count = 16;
      else if (words == 7 || words == 1) count = 5;
      else count = 4 * words - 7;
      words = (words - (count + 8) / 4) & 255;
      queue_read(8'h00, count, 1'b0, '0, ticket);
    end
    wait_answer(ticket, data);
    if ((report_words & 255) != target) fail($sformatf("report words %0d, steered to %0d", report_words, target));

    ho_hold = 1'b1;
    first = hi_sent;
    for (int index = 0; index < 60; index++) queue_read(8'h00, 12, 1'b1, {32'h0, DEFAULT_CODE[95:0]}, ticket);
    last = hi_sent;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge host_clk);
      if (hi_sent != last) quiet = 0;
      else quiet++;
      last = hi_sent;
    end
    taken = (hi_sent - first) / 6;
    $display("report FIFO at word %0d: %0d READs taken with the host stalled", target, taken);
    if (taken < 52) fail($sformatf("only %0d READs of 12 registers taken while the host stalls", taken));
    ho_hold = 1'b0;
    wait_answer(ticket, data);
  endtask

  // Framing errors, stalls, range rules and the value of every register
  task automatic test_host_link();
    logic [7:0]   value;
    logic [127:0] data;
    int           errors;
    int           ticket;
    int           agc_release;
    int           noise_start;
    watchdog_cycles = 60000;
    power_up();
    check_reset_values("reset");
    check_sample_number("host_link");
    quiet_search();
    hi_stall_percent = 30;
    ho_stall_percent = 30;
    errors = 0;

    // Bytes outside a packet count once per run
    send_bytes({8'h00, 8'h11, 8'h22});
    errors++;
    expect_reg(8'h29, 8'(errors), "PKT_ERRORS after stray bytes");
    // LEN above 17 is dropped when it arrives; what follows is searched for START
    send_bytes({PACKET_START, TYPE_WRITE, 8'd18});
    errors++;
    expect_reg(8'h29, 8'(errors), "PKT_ERRORS after LEN 18");
    send_bytes({PACKET_START, TYPE_WRITE, 8'd32, 8'h33, 8'h44, 8'h55});
    errors += 2;
    expect_reg(8'h29, 8'(errors), "PKT_ERRORS after LEN 32 and its payload");
    // Unknown TYPE, wrong CHECK, and a LEN that does not suit the TYPE are read to their end
    send_bytes({PACKET_START, 8'h07, 8'd1, 8'h00, 8'h08});
    send_bytes({PACKET_START, TYPE_WRITE, 8'd2, 8'h11, 8'h55, 8'h00});
    send_bytes({PACKET_START, TYPE_READ, 8'd3, 8'h20, 8'd1, 8'd0, 8'h26});
    send_bytes({PACKET_START, TYPE_BIST, 8'd0, 8'h03});
    send_bytes({PACKET_START, TYPE_WRITE, 8'd1, 8'h18, 8'h1A});
    send_bytes({PACKET_START, TYPE_WRITE, 8'd0, 8'h01});
    send_bytes({PACKET_START, 8'h00, 8'd0, 8'h00});
    errors += 7;
    expect_reg(8'h29, 8'(errors), "PKT_ERRORS after seven bad packets");
    expect_reg(8'h11, 8'h60, "THRESHOLD after a WRITE with a wrong CHECK");
    expect_reg(8'h21, 8'h00, "STATUS after a BIST packet of the wrong length");

    // Each byte of a WRITE is judged alone
    write_regs(8'h11, {8'h0F, 8'd3, 8'd5, 8'd96, 8'd8});
    read_regs(8'h11, 5, data);
    if (data[39:0] != {8'd3, 8'd96, 8'd6, 8'd3, 8'h60}) fail($sformatf("settings after a mixed WRITE: %h", data[39:0]));
    expect_reg(8'h2A, 8'd3, "CFG_REFUSED after three refused bytes");
    write_reg(8'h12, 8'd2);
    write_reg(8'h20, 8'h00);
    write_reg(8'h19, 8'h5A);
    write_reg(8'h10, 8'h02);
    write_reg(8'h18, 8'h37);
    noise_input = 1'b0;
    write_reg(8'h16, 8'h85);
    read_regs(8'h10, 10, data);
    if (data[79:0] != {8'h5A & 8'h00, 8'h37, 8'h00, 8'h85, 8'd3, 8'd96, 8'd6, 8'd2, 8'h60, 8'h00}) begin
      fail($sformatf("registers 10..19 read %h", data[79:0]));
    end
    expect_reg(8'h20, 8'hB5, "ID after a write to it");
    expect_reg(8'h2A, 8'd3, "CFG_REFUSED after writes to read-only and unused addresses");
    write_reg(8'h16, 8'h00);
    agc_release = packet_end_sample;
    read_reg(8'h16, value);
    if (value[7:5] != 3'b000 || value[4:0] == 5'd0) fail($sformatf("AGC reads %02h once released", value));

    // A host may stall anywhere in a packet, and reports wait for the host
    queue_bytes({PACKET_START, TYPE_READ, 8'd2});
    repeat (150) @(posedge host_clk);
    queue_bytes({8'h20, 8'd1, 8'h25});
    pending_reads.push_back('{next_ticket, 8'h20, 1, 1'b1, 128'hB5});
    ticket = next_ticket;
    next_ticket++;
    wait_answer(ticket, data);
    ho_hold = 1'b1;
    for (int index = 0; index < 3; index++) queue_read(8'h00, 16, 1'b1, DEFAULT_CODE, ticket);
    repeat (200) @(posedge host_clk);
    ho_hold = 1'b0;
    wait_answer(ticket, data);
    hi_stall_percent = 0;
    ho_stall_percent = 0;
    for (int index = 0; index < 8; index++) queue_read(8'h20, 1, 1'b1, 128'hB5, ticket);
    wait_answer(ticket, data);

    // Report FIFO filled by a stalled host with its read pointer just below a wrap
    fill_report_fifo(252);
    fill_report_fifo(253);
    expect_reg(8'h29, 8'(errors), "PKT_ERRORS at the end");

    // AGC with zero input from before the release, then noise; the block around each change may go either way
    wait_sample(agc_release + 5 * 128 + 4);
    read_reg(8'h16, value);
    if (value != 8'd1 && value != 8'd2) fail($sformatf("AGC reads %02h after five blocks of zero input", value));
    noise_input = 1'b1;
    noise_start = sample_now;
    wait_sample(noise_start + 3 * 128 + 4);
    read_reg(8'h16, value);
    if (value < 8'd3 || value > 8'd6) fail($sformatf("AGC reads %02h after three blocks of full-scale noise", value));
  endtask

  // Each core reset alone: mid-packet, mid-report, across a sample transfer and a byte transfer
  task automatic test_reset_core();
    logic [7:0] bytes [$];
    int ticket;
    int target;
    watchdog_cycles = 40000;
    power_up();
    quiet_search();

    send_bytes({PACKET_START, TYPE_WRITE, 8'd2, 8'h11});
    core_reset_exact(CORE_RESET_NS);
    expect_reg(8'h11, 8'h60, "first access after a core reset in mid-packet");
    check_sample_number("after a core reset");
    check_reset_values("after a core reset");
    quiet_search();

    ho_hold = 1'b1;
    queue_read(8'h00, 16, 1'b1, DEFAULT_CODE, ticket);
    while (!ho_valid) @(posedge host_clk);
    ho_pulses = 7;
    repeat (12) @(posedge host_clk);
    core_reset_exact(CORE_RESET_NS);
    ho_hold = 1'b0;
    orphan_reads.delete();
    expect_reg(8'h20, 8'hB5, "first access after a core reset in mid-report");
    quiet_search();

    for (int step = 0; step < 17; step++) begin
      @(posedge smp_clk);
      #(step * 2.0 * core_half_ns + 0.4);
      assert_core_reset();
      release_core_reset_after($realtime, CORE_RESET_NS);
      orphan_reads.delete();
      check_sample_number($sformatf("core reset %0d core cycles after a sample edge", step));
      quiet_search();
    end

    for (int step = 0; step < 6; step++) begin
      frame(TYPE_READ, {8'h20, 8'd1}, bytes);
      queue_bytes(bytes);
      target = hi_queued;
      pending_reads.push_back('{next_ticket, 8'h20, 1, 1'b1, 128'hB5});
      next_ticket++;
      while (hi_sent < target) @(posedge host_clk);
      #(step * 2.0 * core_half_ns + 0.3);
      assert_core_reset();
      release_core_reset_after($realtime, CORE_RESET_NS);
      orphan_reads.delete();
      expect_reg(8'h20, 8'hB5, $sformatf("core reset %0d core cycles after a packet's CHECK", step));
      quiet_search();
    end

    for (int step = 0; step < 6; step++) begin
      queue_read(8'h00, 16, 1'b1, DEFAULT_CODE, ticket);
      while (report_position() < 3) @(posedge host_clk);
      #(step * 2.0 * core_half_ns + 0.3);
      assert_core_reset();
      release_core_reset_after($realtime, CORE_RESET_NS);
      orphan_reads.delete();
      expect_reg(8'h20, 8'hB5, $sformatf("core reset %0d core cycles after a report byte", step));
      quiet_search();
    end

    scan_test_reset();
  endtask

  // Core reset in scan test with every clock stopped. The pin resets every flip-flop at once, sample
  // domain and synchronizers included, so the two core_clk edges in test mode that follow are samples 0
  // and 1, and the first smp_clk edge back in function is sample 2. The count is stopped at sample 16k + 6,
  // so that stale pointers and counts would show.
  task automatic scan_test_reset();
    wait_sample(16 * (sample_now / 16 + 1) + 6);
    #40.0;
    clocks_held = 1'b1;
    #(4.0 * smp_half_ns);
    test_mode = 1'b1;
    #20.0;
    assert_core_reset();
    #100.0;
    core_rst_n = 1'b1;
    #20.0;
    core_pulses = 2;
    wait (core_pulses == 0);
    #(3.0 * core_half_ns + 5.0);
    test_mode = 1'b0;
    #20.0;
    feed_index = 2;
    feeding = 1'b1;
    clocks_held = 1'b0;
    @(posedge host_clk);
    core_release_cycle = host_cycle;
    expect_reg(8'h20, 8'hB5, "first access after a core reset in scan test");
    check_sample_number("after a core reset in scan test");
    check_reset_values("after a core reset in scan test");
  endtask

  // Each host reset alone, with the core receiving throughout; a burst that ends in reset is lost
  task automatic test_reset_host();
    logic [7:0] bytes [$];
    logic [7:0] value;
    int ticket;
    int target;
    watchdog_cycles = 36000;
    scene_power_up("reset_host");

    send_bytes({PACKET_START, TYPE_WRITE, 8'd2, 8'h18, 8'h77});
    host_reset_pulse(HOST_RESET_NS);
    expect_reg(8'h18, 8'h64, "first access after a host reset in mid-packet");

    write_reg(8'h18, 8'h55);
    expect_reg(8'h18, 8'h55, "LOOP written");
    host_reset_pulse(HOST_RESET_NS);
    expect_reg(8'h18, 8'h55, "LOOP kept through a host reset");

    ho_hold = 1'b1;
    queue_read(8'h00, 16, 1'b1, info_code(16), ticket);
    queue_read(8'h00, 16, 1'b1, info_code(16), ticket);
    while (!ho_valid) @(posedge host_clk);
    ho_pulses = 6;
    repeat (60) @(posedge host_clk);
    host_reset_pulse(HOST_RESET_NS);
    ho_hold = 1'b0;
    orphan_reads.delete();
    expect_reg(8'h20, 8'hB5, "first access after a host reset in mid-report");

    for (int step = 0; step < 8; step++) begin
      frame(TYPE_WRITE, {8'h18, 8'(8'h40 + step)}, bytes);
      queue_bytes(bytes);
      target = hi_queued;
      while (hi_sent < target) @(posedge host_clk);
      #(step * 3.0 + 0.3);
      host_reset_pulse(HOST_RESET_NS);
      read_reg(8'h18, value);
      $display("host reset %0.1f ns after a WRITE's CHECK: LOOP %02h", step * 3.0 + 0.3, value);
      if (value != 8'(8'h40 + step) && value != 8'(8'h40 + step - 1) && !(step == 0 && value == 8'h55)) begin
        fail($sformatf("LOOP reads %02h after a WRITE cut by a host reset", value));
      end
      write_reg(8'h18, 8'(8'h40 + step));
      expect_reg(8'h18, 8'(8'h40 + step), "LOOP written between resets");
    end

    for (int step = 0; step < 8; step++) begin
      queue_read(8'h00, 16, 1'b1, info_code(16), ticket);
      while (report_position() < 4) @(posedge host_clk);
      #(step * 3.0 + 0.3);
      host_reset_pulse(HOST_RESET_NS);
      orphan_reads.delete();
      expect_reg(8'h20, 8'hB5, $sformatf("host reset %0.1f ns after a report byte", step * 3.0 + 0.3));
    end

    if (sample_now >= info[8]) fail("reset sweeps ran into the burst's end");
    wait_sample(info[8]);
    assert_host_reset();
    wait_sample(info[9]);
    host_rst_n = 1'b1;
    host_release_cycle = host_cycle;
    expect_reg(8'h2B, 8'd1, "REPORTS_LOST after a burst ended in a host reset");
    check_counters("reset_host", burst_reports, 1);
  endtask

  // Both resets together from a random state, at their minimum lengths
  task automatic test_reset_both();
    int ticket;
    real core_started;
    real host_low;
    watchdog_cycles = 30000;
    power_up();
    quiet_search();
    repeat (6) begin
      hi_stall_percent = $urandom_range(40);
      ho_stall_percent = $urandom_range(40);
      repeat ($urandom_range(6, 2)) begin
        if ($urandom_range(1)) queue_read(8'($urandom_range(63)), $urandom_range(16, 1), 1'b0, '0, ticket);
        else write_reg(8'h18, 8'($urandom));
      end
      repeat ($urandom_range(120)) @(posedge host_clk);
      #($urandom_range(19000) / 1000.0);
      host_low = HOST_RESET_NS + $urandom_range(800);
      if ($urandom_range(1)) begin
        assert_host_reset();
        #($urandom_range(40000) / 1000.0);
        core_started = $realtime;
        assert_core_reset();
      end else begin
        core_started = $realtime;
        assert_core_reset();
        #($urandom_range(40000) / 1000.0);
        assert_host_reset();
      end
      fork
        begin
          #(host_low);
          host_rst_n = 1'b1;
          host_release_cycle = host_cycle;
        end
        release_core_reset_after(core_started, CORE_RESET_NS);
      join
      orphan_reads.delete();
      pending_reads.delete();
      hi_stall_percent = 0;
      ho_stall_percent = 0;
      check_reset_values("after both resets");
      quiet_search();
    end
  endtask

  // A READ and a byte right behind it: the STATUS must hold PKT_ERRORS as it was before the byte. The byte
  // follows the CHECK after gap idle host cycles, or at once with gap 0.
  task automatic stray_behind_read(input logic [7:0] address, input int count, input int gap, input logic [7:0] errors);
    logic [127:0] data;
    int ticket;
    int target;
    longint check_cycle;
    queue_read(address, count, 1'b0, '0, ticket);
    target = hi_queued;
    if (gap == 0) queue_bytes({8'h00});
    while (hi_sent < target) @(posedge host_clk);
    check_cycle = packet_end_cycle;
    if (gap > 0) begin
      repeat (gap) @(posedge host_clk);
      queue_bytes({8'h00});
    end
    while (hi_sent < target + 1) @(posedge host_clk);
    wait_answer(ticket, data);
    $display("READ %02h COUNT %0d, byte 00 %0d host cycles after its CHECK: PKT_ERRORS %02h", address, count,
             packet_end_cycle - check_cycle, data[8 * (8'h29 - address) +: 8]);
    if (data[8 * (8'h29 - address) +: 8] != errors) begin
      fail($sformatf("STATUS of READ %02h COUNT %0d carries PKT_ERRORS %02h, expected %02h from before the byte behind it",
                     address, count, data[8 * (8'h29 - address) +: 8], errors));
    end
    if (address <= 8'h20 && data[8 * (8'h20 - address) +: 8] != 8'hB5) fail($sformatf("STATUS of READ %02h: ID reads %02h", address, data[8 * (8'h20 - address) +: 8]));
  endtask

  // A WRITE right behind a READ of the same registers: the STATUS carries their old values (old_data holds
  // the old value of register target_address + k in byte k)
  task automatic write_behind_read(input logic [7:0] address, input int count, input logic [7:0] target_address,
                                   input logic [7:0] values [$], input logic [127:0] old_data);
    logic [7:0]   bytes [$];
    logic [7:0]   payload [$];
    logic [127:0] data;
    int ticket;
    int position;
    queue_read(address, count, 1'b0, '0, ticket);
    payload = {target_address};
    foreach (values[index]) payload.push_back(values[index]);
    frame(TYPE_WRITE, payload, bytes);
    queue_bytes(bytes);
    wait_answer(ticket, data);
    foreach (values[index]) begin
      position = 8'(target_address + index - address);
      if (position < count && data[8 * position +: 8] != old_data[8 * index +: 8]) begin
        fail($sformatf("STATUS of READ %02h COUNT %0d: register %02h reads %02h, expected %02h from before the WRITE behind it",
                       address, count, 8'(target_address + index), data[8 * position +: 8], old_data[8 * index +: 8]));
      end
    end
    read_regs(target_address, values.size(), data);
    foreach (values[index]) begin
      if (data[8 * index +: 8] != values[index]) fail($sformatf("register %02h reads %02h after the WRITE behind a READ, written %02h",
                                                               8'(target_address + index), data[8 * index +: 8], values[index]));
    end
  endtask

  // STATUS reports hold the registers as they were when each report started
  task automatic test_read_snapshot();
    logic [7:0] errors;
    int ticket;
    watchdog_cycles = 30000;
    power_up();
    quiet_search();
    errors = 8'd0;
    expect_reg(8'h29, errors, "PKT_ERRORS before the stray bytes");

    // Stray bytes behind a READ of PKT_ERRORS alone, and behind one that reads it last
    stray_behind_read(8'h29, 1, 0, errors);
    errors++;
    for (int gap = 0; gap <= 5; gap++) begin
      stray_behind_read(8'h1A, 16, gap, errors);
      errors++;
    end

    // The READ waits behind two reports in progress, so the stray byte reaches the parser at once
    repeat (2) queue_read(8'h00, 16, 1'b1, DEFAULT_CODE, ticket);
    stray_behind_read(8'h29, 1, 0, errors);
    errors++;
    repeat (2) queue_read(8'h00, 16, 1'b1, DEFAULT_CODE, ticket);
    stray_behind_read(8'h1A, 16, 0, errors);
    errors++;
    expect_reg(8'h29, errors, "PKT_ERRORS after the stray bytes");

    // WRITEs right behind READs of the same registers, alone and behind a report in progress
    write_reg(8'h18, 8'h55);
    write_behind_read(8'h18, 1, 8'h18, {8'h66}, 128'h55);
    write_behind_read(8'h09, 16, 8'h18, {8'h77}, 128'h66);
    queue_read(8'h00, 16, 1'b1, DEFAULT_CODE, ticket);
    write_behind_read(8'h00, 16, 8'h00, {8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B,
                                         8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h10}, DEFAULT_CODE);
    expect_reg(8'h2A, 8'h00, "CFG_REFUSED after the WRITEs");
    expect_reg(8'h29, errors, "PKT_ERRORS at the end");
  endtask

  // Lone bursts on both sides of bin 2, each reported with its data, a correct CRC and its own DOPPLER
  task automatic test_doppler_edge();
    watchdog_cycles = 222000;
    scene_power_up("doppler_edge");
    hi_stall_percent = 10;
    ho_stall_percent = 10;
    wait_reports(220000);
    check_counters("doppler_edge", burst_reports, 0);
  endtask

  // A lone burst whose weaker detections of its own come before its peak, or whose channel restarts from a
  // stronger one, or two bursts with a detection between them. Each burst that must be reported is reported with
  // its data, none twice, and every detection must end in exactly one of CAND_FULL, CAND_EXPIRED, CAND_MERGED and
  // BURSTS. Channels started on the burst's sidelobes may report with a failed CRC (reports without a burst).
  task automatic test_lone(input string name);
    logic [127:0] data;
    logic [7:0]   value;
    int outcomes;
    int busy_since;
    watchdog_cycles = 120000;
    scene_power_up(name);
    if (info[11] != 0 && num_channels != info[11]) begin
      fail($sformatf("%s: the scene needs %0d channels, CHANNELS reads %0d", name, info[11], num_channels));
    end
    strays_allowed = 1'b1;
    watchdog_cycles = 17 * (sample_count + 3500);
    hi_stall_percent = 10;
    ho_stall_percent = 10;
    if (info[26] != 0) begin
      wait_sample(info[26]);
      write_reg(8'h16, 8'h00);
      if (packet_end_sample >= (info[26] | 127)) fail("AGC released after the end of its block");
    end
    wait_reports(17 * info[8]);

    // Channels started on the last detections run on after the scene's samples, on zero input, until their
    // header checks release them
    wait_sample(sample_count);
    busy_since = sample_now;
    do begin
      wait_sample(sample_now + 300);
      read_reg(8'h2C, value);
      if (value != 0) busy_since = sample_now;
    end while (sample_now - busy_since < 300 && sample_now < sample_count + 3000);
    read_regs(8'h21, 12, data);
    outcomes = data[39:32] + data[47:40] + data[55:48] + data[63:56];
    $display("%s: CAND_FULL %0d CAND_EXPIRED %0d CAND_MERGED %0d BURSTS %0d, %0d reports without a burst", name,
             data[39:32], data[47:40], data[55:48], data[63:56], stray_reports);
    if (outcomes < info[9] || outcomes > info[10]) begin
      fail($sformatf("%s: CAND_FULL + CAND_EXPIRED + CAND_MERGED + BURSTS is %0d, the search gives %0d to %0d detections",
                     name, outcomes, info[9], info[10]));
    end
    if (data[31:24] != 0) fail($sformatf("%s: OVERRUNS %0d", name, data[31:24]));
    if (data[63:56] != 8'(burst_reports)) fail($sformatf("%s: BURSTS %0d, reports seen %0d", name, data[63:56], burst_reports));
    if (data[71:64] != 0) fail($sformatf("%s: PKT_ERRORS %0d", name, data[71:64]));
    if (data[87:80] != 0) fail($sformatf("%s: REPORTS_LOST %0d", name, data[87:80]));
    if (data[95:88] != 0) fail($sformatf("%s: CHANNELS_BUSY %0d after the burst", name, data[95:88]));
  endtask

  // A host reset while a decoded burst waits for room in the report FIFO. Afterwards the waiting burst is
  // reported or counted in REPORTS_LOST, and the burst that follows on the other beam is reported.
  task automatic test_reset_offer();
    logic [7:0] value;
    int ticket;
    int first;
    int last;
    int quiet;
    watchdog_cycles = 70000;
    scene_power_up("reset_offer");

    // The host stops reading and READs of 12 registers fill the report FIFO, five words each, until fewer
    // than 11 words are free and the next READ waits in the parser
    wait_sample(info[8]);
    ho_hold = 1'b1;
    first = hi_sent;
    for (int index = 0; index < 60; index++) queue_read(8'h00, 12, 1'b0, '0, ticket);
    last = hi_sent;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge host_clk);
      if (hi_sent != last) quiet = 0;
      else quiet++;
      last = hi_sent;
    end
    $display("%0d READs taken with the host stalled", (hi_sent - first) / 6);
    if ((hi_sent - first) / 6 < 51) fail("report FIFO not filled before the burst ends");
    if (burst_matched[0]) fail("burst 0 reported with the host stalled");

    wait_sample(info[9]);
    #($urandom_range(7200) / 1000.0);
    host_reset_pulse(HOST_RESET_NS);
    orphan_reads.delete();
    ho_hold = 1'b0;
    wait_reports(68000);
    read_reg(8'h2B, value);
    $display("after the host reset: burst 0 %s, REPORTS_LOST %0d", burst_matched[0] ? "reported" : "not reported", value);
    if (int'(burst_matched[0]) + value != 1) begin
      fail($sformatf("burst 0 waited through a host reset: reported %0d, REPORTS_LOST %0d", burst_matched[0], value));
    end
    check_counters("reset_offer", burst_reports, value);
  endtask

  // A 16-byte WRITE to CODE with a host reset falling at many points from the edge before its CHECK to well
  // after its APPLY, the fall moved by 0.37 core cycles a point. Each WRITE carries fresh data that differs
  // from the held value in every byte, so that a partial write shows in the READ that follows the reset.
  localparam int RESET_WRITE_POINTS = 109;
  localparam int RESET_WRITE_LATE_CYCLES = 36;

  task automatic test_reset_write();
    logic [7:0]   bytes [$];
    logic [7:0]   payload [$];
    logic [127:0] held;
    logic [127:0] written;
    logic [127:0] data;
    real    core_period;
    real    offset;
    real    fall_time;
    real    after_check;
    bit     check_moved;
    int     target;
    int     applied;
    int     kept;
    int     cut_short;
    int     first_applied;
    int     last_kept;
    string  outcome;
    watchdog_cycles = 40000;
    power_up();
    quiet_search();
    core_period = 2.0 * core_half_ns;
    held = DEFAULT_CODE;
    applied = 0;
    kept = 0;
    cut_short = 0;
    first_applied = -1;
    last_kept = -1;

    for (int point = 0; point < RESET_WRITE_POINTS; point++) begin
      for (int index = 0; index < 16; index++) written[8 * index +: 8] = held[8 * index +: 8] ^ 8'($urandom_range(255, 1));
      payload = {8'h00};
      for (int index = 0; index < 16; index++) payload.push_back(written[8 * index +: 8]);
      frame(TYPE_WRITE, payload, bytes);
      queue_bytes(bytes);
      target = hi_queued;

      // The CHECK is due at the host edge after the one that takes the byte before it
      while (hi_sent < target - 1) @(posedge host_clk);
      offset = (0.37 * point - 2.0) * core_period;
      #(20.0 + offset);
      fall_time = $realtime;
      check_moved = hi_sent >= target;
      host_reset_pulse(HOST_RESET_NS);
      after_check = check_moved ? (fall_time - packet_end_time) / core_period : offset / core_period;
      read_regs(8'h00, 16, data);

      if (data == written) begin
        outcome = "applied";
        applied++;
        if (first_applied < 0 || after_check < first_applied) first_applied = int'($floor(after_check));
      end else if (data == held) begin
        outcome = "not applied";
        kept++;
        if (!check_moved) cut_short++;
        else if (after_check > last_kept) last_kept = int'($ceil(after_check));
      end else begin
        outcome = "partial";
      end
      $display("reset_write %0d: host reset %0.2f core cycles %s the CHECK, WRITE %s", point,
               after_check < 0.0 ? -after_check : after_check, after_check < 0.0 ? "before" : "after", outcome);
      if (outcome == "partial") begin
        fail($sformatf("host reset %0.2f core cycles after a WRITE's CHECK left CODE %h, old %h, written %h", after_check,
                       data, held, written));
      end
      if (!check_moved && data != held) fail("a WRITE cut short before its CHECK acted");
      if (check_moved && after_check > RESET_WRITE_LATE_CYCLES && data != written) begin
        fail($sformatf("a WRITE was undone by a host reset %0.2f core cycles after its CHECK", after_check));
      end
      held = data;
    end

    $display("reset_write: %0d WRITEs applied whole, %0d not applied (%0d cut short before the CHECK)", applied, kept,
             cut_short);
    $display("reset_write: applied from %0d core cycles after the CHECK, not applied up to %0d", first_applied, last_kept);
    if (applied == 0 || kept == 0) fail("the host resets did not straddle the point at which a WRITE takes effect");
    if (cut_short == 0) fail("no host reset fell before a WRITE's CHECK");
    expect_reg(8'h2A, 8'h00, "CFG_REFUSED after the host resets during WRITEs");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2087;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_half_ps = longint'(period_ns * 500.0);
    core_half_ns = core_half_ps / 1000.0;
    smp_half_ns = 17 * core_half_ps / 1000.0;
    $display("test %s, seed %0d, core_clk %0.4f ns, smp_clk %0.4f ns", test_name, seed, 2.0 * core_half_ns, 2.0 * smp_half_ns);
    run_test();
    finish_bench();
  end

endmodule
