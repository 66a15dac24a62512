// Core of the receiver: every unit, the nine memories, clocks, resets and test multiplexers.
module brx_core #(
  parameter int NUM_CHANNELS = 10
) (
  input  logic       core_clk,
  input  logic       smp_clk,
  input  logic       host_clk,
  input  logic       core_rst_n,
  input  logic       host_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [5:0] b0_i,
  input  logic [5:0] b0_q,
  input  logic [5:0] b1_i,
  input  logic [5:0] b1_q,
  input  logic [7:0] hi_data,
  input  logic       hi_valid,
  input  logic       ho_ready,
  output logic       hi_ready,
  output logic [7:0] ho_data,
  output logic       ho_valid
);

  // TEST CLOCK MULTIPLEXERS
  logic smp_clock;                     // sample domain, core_clk in test mode
  logic host_clock;                    // host domain, core_clk in test mode

  brx_clock_mux u_smp_clock (
    .clk0      (smp_clk),
    .clk1      (core_clk),
    .rst0_n    (1'b1),
    .rst1_n    (1'b1),
    .select    (1'b0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (smp_clock),
    .on_clk1   ()
  );

  brx_clock_mux u_host_clock (
    .clk0      (host_clk),
    .clk1      (core_clk),
    .rst0_n    (1'b1),
    .rst1_n    (1'b1),
    .select    (1'b0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (host_clock),
    .on_clk1   ()
  );

  // RESETS
  logic rst_n;                         // core reset
  logic dp_rst_n;                      // datapath reset, also held by memory BIST
  logic link_rst_n;                    // core side of the host link, either reset, asserted on core_clk
  logic host_side_rst_n;               // host domain, either reset
  logic switch_host_rst_n;             // host domain, core reset alone (port-B clock switch, byte FIFO pointers)
  logic notice_rst_n;                  // host reset alone, for the NOTICE cause
  logic dp_hold_n;
  logic link_up;
  logic parser_rst_n;                  // link reset, held off while a WRITE is applied
  logic parser_run;
  logic parser_applying;

  brx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // The BIST hold is a scan register, so test mode keeps it away from the reset
  brx_reset_sync u_dp_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n && (dp_hold_n || test_mode)),
    .test_mode (test_mode),
    .rst_out_n (dp_rst_n)
  );

  brx_reset_sync u_host_reset_sync (
    .clk       (host_clock),
    .rst_in_n  (core_rst_n && host_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_side_rst_n)
  );

  brx_reset_sync u_switch_reset_sync (
    .clk       (host_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (switch_host_rst_n)
  );

  // The host reset enters the core domain as data, so that the link's core side and every core register
  // that reads it see the reset change on a core_clk edge, never between edges
  brx_sync u_link_up_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (host_rst_n),
    .q     (link_up)
  );

  assign link_rst_n = test_mode ? core_rst_n && host_rst_n : link_up;

  // A host reset waits for a WRITE that is being applied, so that a packet whose CHECK was taken acts whole
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      parser_run <= 1'b0;
    end else begin
      parser_run <= link_up || parser_applying;
    end
  end

  assign parser_rst_n = test_mode ? core_rst_n && host_rst_n : parser_run;

  // Host reset alone, for the NOTICE cause; a core reset leaves it alone
  brx_reset_sync u_notice_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (host_rst_n),
    .test_mode (test_mode),
    .rst_out_n (notice_rst_n)
  );

  // CONFIGURATION SIGNALS
  logic [127:0] code_bank0;
  logic [127:0] code_bank1;
  logic         active_bank;
  logic [7:0]   cfg_threshold;
  logic [2:0]   cfg_integ_len;
  logic [3:0]   cfg_header_len;
  logic [1:0]   cfg_search_en;
  logic [7:0]   cfg_payload_len;
  logic [2:0]   cfg_soft_shift;
  logic         cfg_agc_hold;
  logic [4:0]   cfg_agc_step;
  logic [3:0]   cfg_dll_shift;
  logic [3:0]   cfg_fll_shift;
  logic         cfg_write;
  logic [7:0]   cfg_write_addr;
  logic [7:0]   cfg_write_data;
  logic [7:0]   reg_read_addr;
  logic [7:0]   reg_read_data;
  logic         sample_snapshot;
  logic         ev_burst;
  logic         ev_pkt_error;
  logic         ev_report_lost;
  logic         ev_bist_abandon;
  logic         bist_ran;
  logic         bist_self_test;
  logic [8:0]   bist_fail;

  // INPUT
  logic        smp_rst_n;
  logic [23:0] smp_data;
  logic [3:0]  smp_count;
  logic        slot_start;
  logic [27:0] sample_number;
  logic        period_first;
  logic [11:0] raw_b0;
  logic [11:0] raw_b1;
  logic        ev_overrun;
  logic [3:0]  lost_samples;
  logic        quant_valid;
  logic [5:0]  quant_b0;
  logic [5:0]  quant_b1;
  logic [4:0]  agc_step_b0;
  logic [4:0]  agc_step_b1;

  brx_sample_capture u_sample_capture (
    .smp_clk    (smp_clock),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .b0_i       (b0_i),
    .b0_q       (b0_q),
    .b1_i       (b1_i),
    .b1_q       (b1_q),
    .smp_rst_n  (smp_rst_n),
    .smp_data   (smp_data),
    .smp_count  (smp_count)
  );

  brx_sample_fifo u_sample_fifo (
    .smp_clk       (smp_clock),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_count     (smp_count),
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .slot_cycle    (),
    .sample_number (sample_number),
    .period_first  (period_first),
    .raw_b0        (raw_b0),
    .raw_b1        (raw_b1),
    .ev_overrun    (ev_overrun),
    .lost_samples  (lost_samples)
  );

  brx_agc u_agc (
    .clk           (core_clk),
    .rst_n         (dp_rst_n),
    .quant_valid   (quant_valid),
    .quant_b0      (quant_b0),
    .quant_b1      (quant_b1),
    .sample_number (sample_number),
    .cfg_agc_hold  (cfg_agc_hold),
    .cfg_agc_step  (cfg_agc_step),
    .agc_step_b0   (agc_step_b0),
    .agc_step_b1   (agc_step_b1)
  );

  brx_requant u_requant (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .slot_start  (slot_start),
    .raw_b0      (raw_b0),
    .raw_b1      (raw_b1),
    .agc_step_b0 (agc_step_b0),
    .agc_step_b1 (agc_step_b1),
    .quant_valid (quant_valid),
    .quant_b0    (quant_b0),
    .quant_b1    (quant_b1)
  );

  // RINGS
  logic [1:0]  ring_rd_valid;
  logic [1:0]  ring_rd_ready;
  logic [7:0]  ring_rd_addr;
  logic [1:0]  ring_rd_data_valid;
  logic [63:0] ring_rd_data_b0;
  logic [63:0] ring_rd_data_b1;

  logic        ring0_men;
  logic        ring0_wen;
  logic        ring0_ren;
  logic [7:0]  ring0_addr;
  logic [63:0] ring0_din;
  logic [63:0] ring0_bm;
  logic [63:0] ring0_rdata;
  logic        ring1_men;
  logic        ring1_wen;
  logic        ring1_ren;
  logic [7:0]  ring1_addr;
  logic [63:0] ring1_din;
  logic [63:0] ring1_bm;
  logic [63:0] ring1_rdata;

  brx_ring u_ring_b0 (
    .clk           (core_clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .sample_number (sample_number),
    .raw           (raw_b0),
    .rd_valid      (ring_rd_valid[0]),
    .rd_ready      (ring_rd_ready[0]),
    .rd_addr       (ring_rd_addr),
    .rd_data_valid (ring_rd_data_valid[0]),
    .rd_data       (ring_rd_data_b0),
    .ram_men       (ring0_men),
    .ram_wen       (ring0_wen),
    .ram_ren       (ring0_ren),
    .ram_addr      (ring0_addr),
    .ram_din       (ring0_din),
    .ram_bm        (ring0_bm),
    .ram_rdata     (ring0_rdata)
  );

  brx_ring u_ring_b1 (
    .clk           (core_clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .slot_start    (slot_start),
    .sample_number (sample_number),
    .raw           (raw_b1),
    .rd_valid      (ring_rd_valid[1]),
    .rd_ready      (ring_rd_ready[1]),
    .rd_addr       (ring_rd_addr),
    .rd_data_valid (ring_rd_data_valid[1]),
    .rd_data       (ring_rd_data_b1),
    .ram_men       (ring1_men),
    .ram_wen       (ring1_wen),
    .ram_ren       (ring1_ren),
    .ram_addr      (ring1_addr),
    .ram_din       (ring1_din),
    .ram_bm        (ring1_bm),
    .ram_rdata     (ring1_rdata)
  );

  // SEARCH
  logic         power_valid_b0;
  logic [1:0]   power_bin_b0;
  logic [15:0]  power_b0;
  logic         power_valid_b1;
  logic [1:0]   power_bin_b1;
  logic [15:0]  power_b1;
  logic         integ_boundary;
  logic         nc0_done_valid;
  logic [1:0]   nc0_done_bin;
  logic [15:0]  nc0_done_sum;
  logic [19:0]  nc0_done_time;
  logic         nc0_done_bank;
  logic         nc1_done_valid;
  logic [1:0]   nc1_done_bin;
  logic [15:0]  nc1_done_sum;

  logic        nc0_men;
  logic        nc0_wen;
  logic        nc0_ren;
  logic [7:0]  nc0_addr;
  logic [63:0] nc0_din;
  logic [63:0] nc0_bm;
  logic [63:0] nc0_rdata;
  logic        nc1_men;
  logic        nc1_wen;
  logic        nc1_ren;
  logic [7:0]  nc1_addr;
  logic [63:0] nc1_din;
  logic [63:0] nc1_bm;
  logic [63:0] nc1_rdata;

  brx_matched_filter u_matched_filter_b0 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .quant_valid (quant_valid),
    .quant       (quant_b0),
    .code_bank0  (code_bank0),
    .code_bank1  (code_bank1),
    .active_bank (active_bank),
    .power_valid (power_valid_b0),
    .power_bin   (power_bin_b0),
    .power       (power_b0)
  );

  brx_matched_filter u_matched_filter_b1 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .scan_en     (scan_en),
    .quant_valid (quant_valid),
    .quant       (quant_b1),
    .code_bank0  (code_bank0),
    .code_bank1  (code_bank1),
    .active_bank (active_bank),
    .power_valid (power_valid_b1),
    .power_bin   (power_bin_b1),
    .power       (power_b1)
  );

  // Beam 0 sets the integration boundaries for both beams
  brx_noncoherent u_noncoherent_b0 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .slot_start     (slot_start),
    .period_first   (period_first),
    .sample_number  (sample_number),
    .cfg_integ_len  (cfg_integ_len),
    .active_bank    (active_bank),
    .power_valid    (power_valid_b0),
    .power_bin      (power_bin_b0),
    .power          (power_b0),
    .integ_boundary (integ_boundary),
    .ram_men        (nc0_men),
    .ram_wen        (nc0_wen),
    .ram_ren        (nc0_ren),
    .ram_addr       (nc0_addr),
    .ram_din        (nc0_din),
    .ram_bm         (nc0_bm),
    .ram_rdata      (nc0_rdata),
    .done_valid     (nc0_done_valid),
    .done_bin       (nc0_done_bin),
    .done_sum       (nc0_done_sum),
    .done_time      (nc0_done_time),
    .done_bank      (nc0_done_bank)
  );

  brx_noncoherent u_noncoherent_b1 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .slot_start     (slot_start),
    .period_first   (period_first),
    .sample_number  (sample_number),
    .cfg_integ_len  (cfg_integ_len),
    .active_bank    (active_bank),
    .power_valid    (power_valid_b1),
    .power_bin      (power_bin_b1),
    .power          (power_b1),
    .integ_boundary (),
    .ram_men        (nc1_men),
    .ram_wen        (nc1_wen),
    .ram_ren        (nc1_ren),
    .ram_addr       (nc1_addr),
    .ram_din        (nc1_din),
    .ram_bm         (nc1_bm),
    .ram_rdata      (nc1_rdata),
    .done_valid     (nc1_done_valid),
    .done_bin       (nc1_done_bin),
    .done_sum       (nc1_done_sum),
    .done_time      (),
    .done_bank      ()
  );

  // DETECTOR, REFINER AND CANDIDATE LIST
  logic        det_valid;
  logic        det_ready;
  logic        det_beam;
  logic        det_bank;
  logic [1:0]  det_bin;
  logic [19:0] det_time;
  logic [15:0] det_peak;
  logic [15:0] det_upper;
  logic [15:0] det_lower;
  logic        ev_det_drop;
  logic        push_valid;
  logic [47:0] push_data;
  logic [1:0]  ref_bank_in_use;
  logic [1:0]  list_bank_in_use;
  logic [1:0]  channel_bank_in_use;
  logic [1:0]  bank_in_use;
  logic        ev_cand_full;

  logic        cand_valid;
  logic [47:0] cand_data;
  logic        cand_pop;
  logic        cand_requeue;
  logic        ev_cand_displaced;
  logic        rec_wr_valid;
  logic        rec_wr_ready;
  logic [3:0]  rec_wr_channel;
  logic [47:0] rec_wr_data;
  logic        rec_rd_valid;
  logic        rec_rd_ready;
  logic [3:0]  rec_rd_channel;
  logic        rec_rd_data_valid;
  logic [47:0] rec_rd_data;

  logic        cand_men;
  logic        cand_wen;
  logic        cand_ren;
  logic [7:0]  cand_addr;
  logic [47:0] cand_din;
  logic [47:0] cand_bm;
  logic [47:0] cand_rdata;

  brx_detector u_detector (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .nc0_done_valid (nc0_done_valid),
    .nc0_done_bin   (nc0_done_bin),
    .nc0_done_sum   (nc0_done_sum),
    .nc0_done_time  (nc0_done_time),
    .nc0_done_bank  (nc0_done_bank),
    .nc1_done_valid (nc1_done_valid),
    .nc1_done_bin   (nc1_done_bin),
    .nc1_done_sum   (nc1_done_sum),
    .cfg_threshold  (cfg_threshold),
    .cfg_search_en  (cfg_search_en),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_beam       (det_beam),
    .det_bank       (det_bank),
    .det_bin        (det_bin),
    .det_time       (det_time),
    .det_peak       (det_peak),
    .det_upper      (det_upper),
    .det_lower      (det_lower),
    .ev_det_drop    (ev_det_drop)
  );

  brx_refiner u_refiner (
    .clk                (core_clk),
    .rst_n              (dp_rst_n),
    .scan_en            (scan_en),
    .det_valid          (det_valid),
    .det_ready          (det_ready),
    .det_beam           (det_beam),
    .det_bank           (det_bank),
    .det_bin            (det_bin),
    .det_time           (det_time),
    .det_peak           (det_peak),
    .det_upper          (det_upper),
    .det_lower          (det_lower),
    .integ_boundary     (integ_boundary),
    .cfg_integ_len      (cfg_integ_len),
    .sample_number      (sample_number),
    .code_bank0         (code_bank0),
    .code_bank1         (code_bank1),
    .ring_rd_valid      (ring_rd_valid),
    .ring_rd_ready      (ring_rd_ready),
    .ring_rd_addr       (ring_rd_addr),
    .ring_rd_data_valid (ring_rd_data_valid),
    .ring_rd_data_b0    (ring_rd_data_b0),
    .ring_rd_data_b1    (ring_rd_data_b1),
    .push_valid         (push_valid),
    .push_data          (push_data),
    .ref_bank_in_use    (ref_bank_in_use)
  );

  brx_candidate_list u_candidate_list (
    .clk               (core_clk),
    .rst_n             (dp_rst_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .ev_det_drop       (ev_det_drop),
    .ref_bank_in_use   (ref_bank_in_use),
    .cand_valid        (cand_valid),
    .cand_data         (cand_data),
    .cand_pop          (cand_pop),
    .cand_requeue      (cand_requeue),
    .ev_cand_displaced (ev_cand_displaced),
    .rec_wr_valid      (rec_wr_valid),
    .rec_wr_ready      (rec_wr_ready),
    .rec_wr_channel    (rec_wr_channel),
    .rec_wr_data       (rec_wr_data),
    .rec_rd_valid      (rec_rd_valid),
    .rec_rd_ready      (rec_rd_ready),
    .rec_rd_channel    (rec_rd_channel),
    .rec_rd_data_valid (rec_rd_data_valid),
    .rec_rd_data       (rec_rd_data),
    .bank_in_use       (list_bank_in_use),
    .ev_cand_full      (ev_cand_full),
    .ram_men           (cand_men),
    .ram_wen           (cand_wen),
    .ram_ren           (cand_ren),
    .ram_addr          (cand_addr),
    .ram_din           (cand_din),
    .ram_bm            (cand_bm),
    .ram_rdata         (cand_rdata)
  );

  // A code bank is in use while the refiner, a queued candidate or a channel holds it
  assign bank_in_use = list_bank_in_use | channel_bank_in_use;

  // CHANNELS
  logic        alloc_hold;
  logic [4:0]  channels_busy;
  logic        ev_cand_expired;
  logic        ev_cand_merged;
  logic        dec_req_valid;
  logic        dec_req_ready;
  logic [3:0]  dec_req_channel;
  logic [7:0]  dec_req_len;
  logic [9:0]  dec_req_info;
  logic        dec_release;
  logic [3:0]  dec_release_channel;
  logic        sym_wr_valid;
  logic [3:0]  sym_wr_channel;
  logic [8:0]  sym_wr_index;
  logic [3:0]  sym_wr_data;
  logic        sym_rd_valid;
  logic        sym_rd_ready;
  logic [3:0]  sym_rd_channel;
  logic [4:0]  sym_rd_word;
  logic        sym_rd_data_valid;
  logic [63:0] sym_rd_data;

  logic        sym0_men;
  logic        sym0_wen;
  logic        sym0_ren;
  logic [7:0]  sym0_addr;
  logic [63:0] sym0_din;
  logic [63:0] sym0_bm;
  logic [63:0] sym0_rdata;
  logic        sym1_men;
  logic        sym1_wen;
  logic        sym1_ren;
  logic [7:0]  sym1_addr;
  logic [63:0] sym1_din;
  logic [63:0] sym1_bm;
  logic [63:0] sym1_rdata;

  brx_channel_bank #(.NUM_CHANNELS(NUM_CHANNELS)) u_channel_bank (
    .clk                 (core_clk),
    .rst_n               (dp_rst_n),
    .scan_en             (scan_en),
    .slot_start          (slot_start),
    .sample_number       (sample_number),
    .quant_valid         (quant_valid),
    .quant_b0            (quant_b0),
    .quant_b1            (quant_b1),
    .code_bank0          (code_bank0),
    .code_bank1          (code_bank1),
    .cfg_header_len      (cfg_header_len),
    .cfg_payload_len     (cfg_payload_len),
    .cfg_soft_shift      (cfg_soft_shift),
    .cfg_dll_shift       (cfg_dll_shift),
    .cfg_fll_shift       (cfg_fll_shift),
    .bank_in_use         (channel_bank_in_use),
    .channels_busy       (channels_busy),
    .ev_cand_expired     (ev_cand_expired),
    .ev_cand_merged      (ev_cand_merged),
    .cand_valid          (cand_valid),
    .cand_data           (cand_data),
    .cand_pop            (cand_pop),
    .cand_requeue        (cand_requeue),
    .ev_cand_displaced   (ev_cand_displaced),
    .rec_wr_valid        (rec_wr_valid),
    .rec_wr_ready        (rec_wr_ready),
    .rec_wr_channel      (rec_wr_channel),
    .rec_wr_data         (rec_wr_data),
    .alloc_hold          (alloc_hold),
    .dec_req_valid       (dec_req_valid),
    .dec_req_ready       (dec_req_ready),
    .dec_req_channel     (dec_req_channel),
    .dec_req_len         (dec_req_len),
    .dec_req_info        (dec_req_info),
    .dec_release         (dec_release),
    .dec_release_channel (dec_release_channel),
    .sym_wr_valid        (sym_wr_valid),
    .sym_wr_channel      (sym_wr_channel),
    .sym_wr_index        (sym_wr_index),
    .sym_wr_data         (sym_wr_data)
  );

  brx_symbol_buffer u_symbol_buffer (
    .clk               (core_clk),
    .rst_n             (dp_rst_n),
    .sym_wr_valid      (sym_wr_valid),
    .sym_wr_channel    (sym_wr_channel),
    .sym_wr_index      (sym_wr_index),
    .sym_wr_data       (sym_wr_data),
    .sym_rd_valid      (sym_rd_valid),
    .sym_rd_ready      (sym_rd_ready),
    .sym_rd_channel    (sym_rd_channel),
    .sym_rd_word       (sym_rd_word),
    .sym_rd_data_valid (sym_rd_data_valid),
    .sym_rd_data       (sym_rd_data),
    .sym0_ram_men      (sym0_men),
    .sym0_ram_wen      (sym0_wen),
    .sym0_ram_ren      (sym0_ren),
    .sym0_ram_addr     (sym0_addr),
    .sym0_ram_din      (sym0_din),
    .sym0_ram_bm       (sym0_bm),
    .sym0_ram_rdata    (sym0_rdata),
    .sym1_ram_men      (sym1_men),
    .sym1_ram_wen      (sym1_wen),
    .sym1_ram_ren      (sym1_ren),
    .sym1_ram_addr     (sym1_addr),
    .sym1_ram_din      (sym1_din),
    .sym1_ram_bm       (sym1_bm),
    .sym1_ram_rdata    (sym1_rdata)
  );

  // DECODER
  logic        res_valid;
  logic        res_ready;
  logic [3:0]  res_channel;
  logic [7:0]  res_len;
  logic [9:0]  res_info;
  logic        res_crc_ok;
  logic        res_byte_valid;
  logic        res_byte_ready;
  logic [7:0]  res_byte;

  logic        surv_men;
  logic        surv_wen;
  logic        surv_ren;
  logic [7:0]  surv_addr;
  logic [63:0] surv_din;
  logic [63:0] surv_bm;
  logic [63:0] surv_rdata;

  brx_decoder u_decoder (
    .clk                 (core_clk),
    .rst_n               (dp_rst_n),
    .scan_en             (scan_en),
    .dec_req_valid       (dec_req_valid),
    .dec_req_ready       (dec_req_ready),
    .dec_req_channel     (dec_req_channel),
    .dec_req_len         (dec_req_len),
    .dec_req_info        (dec_req_info),
    .sym_rd_valid        (sym_rd_valid),
    .sym_rd_ready        (sym_rd_ready),
    .sym_rd_channel      (sym_rd_channel),
    .sym_rd_word         (sym_rd_word),
    .sym_rd_data_valid   (sym_rd_data_valid),
    .sym_rd_data         (sym_rd_data),
    .dec_release         (dec_release),
    .dec_release_channel (dec_release_channel),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_channel         (res_channel),
    .res_len             (res_len),
    .res_info            (res_info),
    .res_crc_ok          (res_crc_ok),
    .res_byte_valid      (res_byte_valid),
    .res_byte_ready      (res_byte_ready),
    .res_byte            (res_byte),
    .ram_men             (surv_men),
    .ram_wen             (surv_wen),
    .ram_ren             (surv_ren),
    .ram_addr            (surv_addr),
    .ram_din             (surv_din),
    .ram_bm              (surv_bm),
    .ram_rdata           (surv_rdata)
  );

  // CONFIGURATION
  brx_config u_config (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_write       (cfg_write),
    .cfg_write_addr  (cfg_write_addr),
    .cfg_write_data  (cfg_write_data),
    .reg_read_addr   (reg_read_addr),
    .reg_read_data   (reg_read_data),
    .sample_snapshot (sample_snapshot),
    .integ_boundary  (integ_boundary),
    .bank_in_use     (bank_in_use),
    .code_bank0      (code_bank0),
    .code_bank1      (code_bank1),
    .active_bank     (active_bank),
    .cfg_threshold   (cfg_threshold),
    .cfg_integ_len   (cfg_integ_len),
    .cfg_header_len  (cfg_header_len),
    .cfg_search_en   (cfg_search_en),
    .cfg_payload_len (cfg_payload_len),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_agc_hold    (cfg_agc_hold),
    .cfg_agc_step    (cfg_agc_step),
    .cfg_dll_shift   (cfg_dll_shift),
    .cfg_fll_shift   (cfg_fll_shift),
    .agc_step_b0     (agc_step_b0),
    .sample_number   (sample_number),
    .channels_busy   (channels_busy),
    .num_channels    (5'(NUM_CHANNELS)),
    .ev_cand_full    (ev_cand_full),
    .ev_cand_expired (ev_cand_expired),
    .ev_cand_merged  (ev_cand_merged),
    .ev_burst        (ev_burst),
    .ev_pkt_error    (ev_pkt_error),
    .ev_report_lost  (ev_report_lost),
    .ev_overrun      (ev_overrun),
    .lost_samples    (lost_samples),
    .dec_release     (dec_release),
    .res_taken       (res_ready),
    .ev_bist_abandon (ev_bist_abandon),
    .bist_ran        (bist_ran),
    .bist_self_test  (bist_self_test),
    .bist_fail       (bist_fail)
  );

  // HOST LINK
  logic        quiesce_req;
  logic        quiesce_req_host;
  logic        quiesce_ack_host;
  logic        quiesce_ack;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_pop;
  logic        status_req;
  logic [7:0]  status_addr;
  logic [4:0]  status_count;
  logic        status_ack;
  logic        bist_start;
  logic        bist_start_self_test;
  logic        bist_busy;
  logic        bist_done;
  logic        report_hold;
  logic        report_quiet;
  logic        wr_valid;
  logic [1:0]  wr_lane;
  logic [7:0]  wr_byte;
  logic [8:0]  wr_free;
  logic        rd_avail;
  logic        rd_pop;
  logic [31:0] rd_data;
  logic        port_b_on_core;
  logic        port_b_on_core_ack;
  logic        port_b_clk;
  logic [7:0]  tx_data;

  logic        rfifo_a_men;
  logic        rfifo_a_wen;
  logic [7:0]  rfifo_a_addr;
  logic [31:0] rfifo_a_din;
  logic [31:0] rfifo_a_bm;
  logic        rfifo_b_men;
  logic        rfifo_b_ren;
  logic [7:0]  rfifo_b_addr;
  logic [31:0] rfifo_b_rdata;

  brx_sync u_quiesce_sync (
    .clk   (host_clock),
    .rst_n (host_side_rst_n),
    .d     (quiesce_req),
    .q     (quiesce_req_host)
  );

  brx_sync u_quiesce_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (quiesce_ack_host),
    .q     (quiesce_ack)
  );

  brx_host_rx u_host_rx (
    .host_clk        (host_clock),
    .host_rst_n      (host_side_rst_n),
    .host_core_rst_n (switch_host_rst_n),
    .scan_en         (scan_en),
    .hi_data         (hi_data),
    .hi_valid        (hi_valid),
    .hi_ready        (hi_ready),
    .hold            (quiesce_req_host),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .link_up         (link_up),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_pop        (byte_pop)
  );

  brx_packet_parser u_packet_parser (
    .clk            (core_clk),
    .rst_n          (parser_rst_n),
    .scan_en        (scan_en),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .byte_pop       (byte_pop),
    .cfg_write      (cfg_write),
    .cfg_write_addr (cfg_write_addr),
    .cfg_write_data (cfg_write_data),
    .status_req     (status_req),
    .status_addr    (status_addr),
    .status_count   (status_count),
    .status_ack     (status_ack),
    .bist_start     (bist_start),
    .bist_self_test (bist_start_self_test),
    .bist_busy      (bist_busy),
    .ev_pkt_error   (ev_pkt_error),
    .applying       (parser_applying)
  );

  brx_report_builder u_report_builder (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .notice_rst_n      (notice_rst_n),
    .report_hold       (report_hold),
    .report_quiet      (report_quiet),
    .wr_valid          (wr_valid),
    .wr_lane           (wr_lane),
    .wr_byte           (wr_byte),
    .wr_free           (wr_free),
    .status_req        (status_req),
    .status_addr       (status_addr),
    .status_count      (status_count),
    .status_ack        (status_ack),
    .reg_read_addr     (reg_read_addr),
    .reg_read_data     (reg_read_data),
    .sample_snapshot   (sample_snapshot),
    .bist_done         (bist_done),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_channel       (res_channel),
    .res_len           (res_len),
    .res_info          (res_info),
    .res_crc_ok        (res_crc_ok),
    .res_byte_valid    (res_byte_valid),
    .res_byte_ready    (res_byte_ready),
    .res_byte          (res_byte),
    .rec_rd_valid      (rec_rd_valid),
    .rec_rd_ready      (rec_rd_ready),
    .rec_rd_channel    (rec_rd_channel),
    .rec_rd_data_valid (rec_rd_data_valid),
    .rec_rd_data       (rec_rd_data),
    .ev_burst          (ev_burst),
    .ev_report_lost    (ev_report_lost)
  );

  brx_report_fifo u_report_fifo (
    .clk                (core_clk),
    .rst_n              (link_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid),
    .wr_lane            (wr_lane),
    .wr_byte            (wr_byte),
    .wr_free            (wr_free),
    .a_ram_men          (rfifo_a_men),
    .a_ram_wen          (rfifo_a_wen),
    .a_ram_addr         (rfifo_a_addr),
    .a_ram_din          (rfifo_a_din),
    .a_ram_bm           (rfifo_a_bm),
    .host_clk           (host_clock),
    .host_rst_n         (host_side_rst_n),
    .rd_avail           (rd_avail),
    .rd_pop             (rd_pop),
    .rd_data            (rd_data),
    .b_ram_men          (rfifo_b_men),
    .b_ram_ren          (rfifo_b_ren),
    .b_ram_addr         (rfifo_b_addr),
    .b_ram_rdata        (rfifo_b_rdata),
    .switch_rst_n       (rst_n),
    .switch_host_rst_n  (switch_host_rst_n),
    .port_b_on_core     (port_b_on_core),
    .port_b_on_core_ack (port_b_on_core_ack),
    .port_b_clk         (port_b_clk)
  );

  brx_host_tx u_host_tx (
    .clk      (host_clock),
    .rst_n    (host_side_rst_n),
    .hold     (quiesce_req_host),
    .hold_ack (quiesce_ack_host),
    .rd_avail (rd_avail),
    .rd_pop   (rd_pop),
    .rd_data  (rd_data),
    .ho_valid (ho_valid),
    .ho_data  (tx_data),
    .ho_ready (ho_ready)
  );

  // MEMORY BIST
  logic [2:0] bist_en;
  logic [2:0] bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic       bist_din;
  logic       rfifo_bist_a_men;
  logic       rfifo_bist_b_men;

  brx_mbist u_mbist (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .bist_start           (bist_start),
    .bist_start_self_test (bist_start_self_test),
    .bist_busy            (bist_busy),
    .alloc_hold           (alloc_hold),
    .report_hold          (report_hold),
    .report_quiet         (report_quiet),
    .quiesce_req          (quiesce_req),
    .quiesce_ack          (quiesce_ack),
    .dp_hold_n            (dp_hold_n),
    .ev_bist_abandon      (ev_bist_abandon),
    .port_b_on_core       (port_b_on_core),
    .port_b_on_core_ack   (port_b_on_core_ack),
    .bist_en              (bist_en),
    .bist_men             (bist_men),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_din             (bist_din),
    .rfifo_a_men          (rfifo_bist_a_men),
    .rfifo_b_men          (rfifo_bist_b_men),
    .ring0_rdata          (ring0_rdata),
    .ring1_rdata          (ring1_rdata),
    .nc0_rdata            (nc0_rdata),
    .nc1_rdata            (nc1_rdata),
    .cand_rdata           (cand_rdata),
    .sym0_rdata           (sym0_rdata),
    .sym1_rdata           (sym1_rdata),
    .surv_rdata           (surv_rdata),
    .rfifo_rdata          (rfifo_b_rdata),
    .bist_done            (bist_done),
    .bist_ran             (bist_ran),
    .bist_self_test       (bist_self_test),
    .bist_fail            (bist_fail)
  );

  // MEMORIES
  // Groups for BIST: 0 {u_ring0, u_ring1, u_nc0}, 1 {u_nc1, u_cand, u_sym0}, 2 {u_sym1, u_surv, u_rfifo}
  brx_sram_1p256x64 u_ring0 (
    .clk       (core_clk),
    .men       (ring0_men),
    .wen       (ring0_wen),
    .ren       (ring0_ren),
    .addr      (ring0_addr),
    .din       (ring0_din),
    .bm        (ring0_bm),
    .rdata     (ring0_rdata),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_din}}),
    .bist_bm   ({64{1'b1}}),
    .scan_en   (scan_en)
  );

  brx_sram_1p256x64 u_ring1 (
    .clk       (core_clk),
    .men       (ring1_men),
    .wen       (ring1_wen),
    .ren       (ring1_ren),
    .addr      (ring1_addr),
    .din       (ring1_din),
    .bm        (ring1_bm),
    .rdata     (ring1_rdata),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_din}}),
    .bist_bm   ({64{1'b1}}),
    .scan_en   (scan_en)
  );

  brx_sram_1p256x64 u_nc0 (
    .clk       (core_clk),
    .men       (nc0_men),
    .wen       (nc0_wen),
    .ren       (nc0_ren),
    .addr      (nc0_addr),
    .din       (nc0_din),
    .bm        (nc0_bm),
    .rdata     (nc0_rdata),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_din}}),
    .bist_bm   ({64{1'b1}}),
    .scan_en   (scan_en)
  );

  brx_sram_1p256x64 u_nc1 (
    .clk       (core_clk),
    .men       (nc1_men),
    .wen       (nc1_wen),
    .ren       (nc1_ren),
    .addr      (nc1_addr),
    .din       (nc1_din),
    .bm        (nc1_bm),
    .rdata     (nc1_rdata),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_din}}),
    .bist_bm   ({64{1'b1}}),
    .scan_en   (scan_en)
  );

  brx_sram_1p256x48 u_cand (
    .clk       (core_clk),
    .men       (cand_men),
    .wen       (cand_wen),
    .ren       (cand_ren),
    .addr      (cand_addr),
    .din       (cand_din),
    .bm        (cand_bm),
    .rdata     (cand_rdata),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({48{bist_din}}),
    .bist_bm   ({48{1'b1}}),
    .scan_en   (scan_en)
  );

  brx_sram_1p256x64 u_sym0 (
    .clk       (core_clk),
    .men       (sym0_men),
    .wen       (sym0_wen),
    .ren       (sym0_ren),
    .addr      (sym0_addr),
    .din       (sym0_din),
    .bm        (sym0_bm),
    .rdata     (sym0_rdata),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_din}}),
    .bist_bm   ({64{1'b1}}),
    .scan_en   (scan_en)
  );

  brx_sram_1p256x64 u_sym1 (
    .clk       (core_clk),
    .men       (sym1_men),
    .wen       (sym1_wen),
    .ren       (sym1_ren),
    .addr      (sym1_addr),
    .din       (sym1_din),
    .bm        (sym1_bm),
    .rdata     (sym1_rdata),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_din}}),
    .bist_bm   ({64{1'b1}}),
    .scan_en   (scan_en)
  );

  brx_sram_1p256x64 u_surv (
    .clk       (core_clk),
    .men       (surv_men),
    .wen       (surv_wen),
    .ren       (surv_ren),
    .addr      (surv_addr),
    .din       (surv_din),
    .bm        (surv_bm),
    .rdata     (surv_rdata),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_din}}),
    .bist_bm   ({64{1'b1}}),
    .scan_en   (scan_en)
  );

  // Port A only writes and port B only reads, in function and in BIST alike
  brx_sram_2p256x32 u_rfifo (
    .clk_a       (core_clk),
    .a_men       (rfifo_a_men),
    .a_wen       (rfifo_a_wen),
    .a_ren       (1'b0),
    .a_addr      (rfifo_a_addr),
    .a_din       (rfifo_a_din),
    .a_bm        (rfifo_a_bm),
    .a_rdata     (),
    .a_bist_en   (bist_en[2]),
    .a_bist_men  (rfifo_bist_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_ren  (1'b0),
    .a_bist_addr (bist_addr),
    .a_bist_din  ({32{bist_din}}),
    .a_bist_bm   ({32{1'b1}}),
    .clk_b       (port_b_clk),
    .b_men       (rfifo_b_men),
    .b_wen       (1'b0),
    .b_ren       (rfifo_b_ren),
    .b_addr      (rfifo_b_addr),
    .b_din       (32'd0),
    .b_bm        (32'd0),
    .b_rdata     (rfifo_b_rdata),
    .b_bist_en   (bist_en[2]),
    .b_bist_men  (rfifo_bist_b_men),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (bist_ren),
    .b_bist_addr (bist_addr),
    .b_bist_din  (32'd0),
    .b_bist_bm   (32'd0)
  );

  // TEST OUTPUTS
  // The scan stitcher connects the eight chain outputs to scan_out. Until then it is tied low, and
  // each ho_data bit passes a kit multiplexer that the stitcher finds by name.
  logic [7:0] scan_out;

  assign scan_out = 8'h00;

  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    sg13g2_mux2_1 u_mux (
      .A0 (tx_data[i]),
      .A1 (scan_out[i]),
      .S  (test_mode),
      .X  (ho_data[i])
    );
  end

endmodule
