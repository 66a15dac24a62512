// Channel bank: allocation from the candidate list, turns of the shared loop filter and chip look-up, done queue.
module brx_channel_bank #(
  parameter int NUM_CHANNELS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slot bus
  input  logic         slot_start,
  input  logic [27:0]  sample_number,
  input  logic         quant_valid,
  input  logic [5:0]   quant_b0,
  input  logic [5:0]   quant_b1,

  // Configuration
  input  logic [127:0] code_bank0,
  input  logic [127:0] code_bank1,
  input  logic [3:0]   cfg_header_len,
  input  logic [7:0]   cfg_payload_len,
  input  logic [2:0]   cfg_soft_shift,
  input  logic [3:0]   cfg_dll_shift,
  input  logic [3:0]   cfg_fll_shift,
  output logic [1:0]   bank_in_use,
  output logic [4:0]   channels_busy,
  output logic         ev_cand_expired,
  output logic         ev_cand_merged,

  // Candidate list
  input  logic         cand_valid,
  input  logic [47:0]  cand_data,
  output logic         cand_pop,
  output logic         cand_requeue,
  output logic         ev_cand_displaced,
  output logic         rec_wr_valid,
  input  logic         rec_wr_ready,
  output logic [3:0]   rec_wr_channel,
  output logic [47:0]  rec_wr_data,
  input  logic         alloc_hold,

  // Decoder
  output logic         dec_req_valid,
  input  logic         dec_req_ready,
  output logic [3:0]   dec_req_channel,
  output logic [7:0]   dec_req_len,
  output logic [9:0]   dec_req_info,
  input  logic         dec_release,
  input  logic [3:0]   dec_release_channel,

  // Symbol buffer
  output logic         sym_wr_valid,
  output logic [3:0]   sym_wr_channel,
  output logic [8:0]   sym_wr_index,
  output logic [3:0]   sym_wr_data
);

  localparam logic [2:0] KIND_FREE    = 3'd0;
  localparam logic [2:0] KIND_TRACK   = 3'd1;
  localparam logic [2:0] KIND_DONE    = 3'd2;
  localparam logic [2:0] KIND_REPORT  = 3'd3;
  localparam logic [2:0] KIND_PRODUCT = 3'd5;
  localparam logic [2:0] KIND_SUM     = 3'd6;

  // TURNS
  // Channel c has its turn c cycles after slot_start, turn 0 falling on quant_valid. The samples
  // hold until the next quant_valid, so every turn sees the sample of its slot, but turn 15 falls on
  // the next slot_start in a slot of 16 cycles, where sample_number has already moved on.
  logic [4:0] turn_count;
  logic [3:0] turn_channel;
  logic       turn_valid;
  logic       turn_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_count <= 5'd16;
    end else if (slot_start) begin
      turn_count <= 5'd0;
    end else if (!turn_count[4]) begin
      turn_count <= turn_count + 5'd1;
    end
  end

  assign turn_channel = turn_count[3:0];
  assign turn_valid   = !turn_count[4] && (32'(turn_channel) < NUM_CHANNELS);
  assign turn_late    = (turn_channel == 4'd15) && slot_start;

  // CHANNELS
  logic [65:0]             read_words [16];
  logic [NUM_CHANNELS-1:0] busy;
  logic [NUM_CHANNELS-1:0] searching;
  logic [7:0]              detect_peaks [NUM_CHANNELS];
  logic [1:0]              detect_integrations [NUM_CHANNELS];
  logic [1:0]              bank_use [NUM_CHANNELS];
  logic                    evict_now;
  logic                    chip;
  logic                    allocate;
  logic                    record_free;
  logic                    release_now;
  logic [3:0]              finish_count;
  logic [3:0]              head;
  logic [3:0]              head_next;          // head after this cycle's accepted request
  logic [11:0]             start_position;
  logic [19:0]             start_frequency;
  logic [7:0]              start_length;
  logic [9:0]              result_hold;
  logic                    result_load_hold;
  logic [9:0]              result_partial;
  logic                    result_load_partial;
  logic [4:0]              result_position_step;
  logic [19:0]             result_frequency_step;
  logic                    result_load_frequency_next;
  logic                    result_dot;
  logic                    result_dot_next;
  logic                    result_dot_negative;
  logic                    result_check;
  logic                    result_abandon;
  logic                    forget;

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel
    brx_channel u_channel (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .quant_b0              (quant_b0),
      .quant_b1              (quant_b1),
      .turn                  (turn_valid && (turn_channel == 4'(channel))),
      .read_word             (read_words[channel]),
      .chip                  (chip),
      .allocate              (allocate),
      .record_free           (record_free),
      .release_channel       (release_now),
      .evict_channel         (evict_now),
      .finish_count          (finish_count),
      .forget_fields         (forget),
      .request_head_next     (head_next),
      .start_beam            (cand_data[47]),
      .start_bank            (cand_data[46]),
      .start_phase           (cand_data[45:38]),
      .start_bin             (cand_data[33:32]),
      .start_time            (cand_data[12:5]),
      .start_peak            (cand_data[27:20]),
      .start_integration     (cand_data[18:17]),
      .start_position        (start_position),
      .start_frequency       (start_frequency),
      .start_header_len      (cfg_header_len),
      .start_length          (start_length),
      .start_soft_shift      (cfg_soft_shift),
      .result_hold           (result_hold),
      .result_load_hold      (result_load_hold),
      .result_partial        (result_partial),
      .result_load_partial   (result_load_partial),
      .result_position_step  (result_position_step),
      .result_frequency_step (result_frequency_step),
      .result_load_frequency_next (result_load_frequency_next),
      .result_dot            (result_dot),
      .result_dot_next       (result_dot_next),
      .result_dot_negative   (result_dot_negative),
      .result_check          (result_check),
      .result_abandon        (result_abandon),
      .busy                  (busy[channel]),
      .searching             (searching[channel]),
      .detect_peak           (detect_peaks[channel]),
      .detect_integration    (detect_integrations[channel]),
      .bank_use              (bank_use[channel])
    );
  end

  for (genvar channel = NUM_CHANNELS; channel < 16; channel++) begin : g_absent
    assign read_words[channel] = '0;
  end

  // READ WORD OF THE TURN
  // The word is registered, so everything that the bank and the loop filter do with it happens in
  // the cycle after the turn
  logic [65:0] turn_word;
  logic [65:0] word;
  logic        word_valid;
  logic [3:0]  word_channel;
  logic        word_request_search;   // no decoder request was out at the turn
  logic        word_record_free;      // the record slot was free at the turn
  logic [2:0]  kind;
  logic [7:0]  word_time;
  logic [3:0]  word_header_len;

  always_comb begin
    logic [65:0] level1 [4];
    for (int index = 0; index < 4; index++) begin
      level1[index] = read_words[4 * index + 32'(turn_channel[1:0])];
    end
    turn_word = level1[turn_channel[3:2]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= turn_valid;
    end
  end

  always_ff @(posedge clk) begin
    word                <= turn_word;
    word_channel        <= turn_channel;
    word_request_search <= !dec_req_valid;
    word_record_free    <= record_free;
  end

  // A channel shows REPORT whenever it could report, and the kind is settled here: a finished channel
  // (bit 49) whose request could not go out counts as DONE, and a record that could not be taken as
  // TRACK. The word holds the fields of both outcomes.
  always_comb begin
    if (!word_valid) begin
      kind = KIND_FREE;
    end else if ((word[2:0] == KIND_REPORT) && word[49] && !word_request_search) begin
      kind = KIND_DONE;
    end else if ((word[2:0] == KIND_REPORT) && !word[49] && !word_record_free) begin
      kind = KIND_TRACK;
    end else begin
      kind = word[2:0];
    end
  end

  assign word_time       = word[29:22];
  assign word_header_len = word[33:30];

  // CHIP LOOK-UP
  // The chip is taken one position ahead, for the sample after the one at the turn
  logic [6:0]   chip_index;
  logic         chip_bank;
  logic [255:0] chip_table;

  assign chip_index = word[9:3];
  assign chip_bank  = word[10];

  assign chip_table = {code_bank1[0], code_bank1[127:1], code_bank0[0], code_bank0[127:1]};

  always_comb begin
    logic [63:0] level1;
    logic [15:0] level2;
    logic [3:0]  level3;
    for (int index = 0; index < 64; index++) begin
      level1[index] = chip_table[4 * index + 32'(chip_index[1:0])];
    end
    for (int index = 0; index < 16; index++) begin
      level2[index] = level1[4 * index + 32'(chip_index[3:2])];
    end
    for (int index = 0; index < 4; index++) begin
      level3[index] = level2[4 * index + 32'(chip_index[5:4])];
    end
    chip = level3[{chip_bank, chip_index[6]}];
  end

  // LOOP FILTER
  logic timeout;
  logic word_evicted;

  brx_loop_filter u_loop_filter (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .job_valid             (word_valid && !word_evicted),
    .job_kind              (word[2:0]),
    .job_channel           (word_channel),
    .job_payload           (word[49:12]),
    .job_timeout           (timeout),
    .cfg_dll_shift         (cfg_dll_shift),
    .cfg_fll_shift         (cfg_fll_shift),
    .result_hold           (result_hold),
    .result_load_hold      (result_load_hold),
    .result_partial        (result_partial),
    .result_load_partial   (result_load_partial),
    .result_position_step  (result_position_step),
    .result_frequency_step (result_frequency_step),
    .result_load_frequency_next (result_load_frequency_next),
    .result_dot            (result_dot),
    .result_dot_next       (result_dot_next),
    .result_dot_negative   (result_dot_negative),
    .result_check          (result_check),
    .result_abandon        (result_abandon),
    .sym_wr_valid          (sym_wr_valid),
    .sym_wr_channel        (sym_wr_channel),
    .sym_wr_index          (sym_wr_index),
    .sym_wr_data           (sym_wr_data)
  );

  // CANDIDATE FIELDS
  logic        cand_beam;
  logic        cand_bank;
  logic [7:0]  cand_phase;
  logic [3:0]  cand_pfrac;
  logic [1:0]  cand_bin;
  logic [3:0]  cand_bfrac;
  logic [7:0]  cand_peak;
  logic        cand_side;
  logic [1:0]  cand_integration;
  logic [16:0] cand_time;

  assign cand_beam        = cand_data[47];
  assign cand_bank        = cand_data[46];
  assign cand_phase       = cand_data[45:38];
  assign cand_pfrac       = cand_data[37:34];
  assign cand_bin         = cand_data[33:32];
  assign cand_bfrac       = cand_data[31:28];
  assign cand_peak        = cand_data[27:20];
  assign cand_side        = cand_data[19];
  assign cand_integration = cand_data[18:17];
  assign cand_time        = cand_data[16:0];

  // MERGE, TIME-OUT AND AGEING
  // Times are compared in units of 32 samples. A channel shows the detection time of its burst, whose
  // age at the sample number serves the boundary check and ageing. A channel's fields are dropped
  // (2 x HEADER_LEN - 1) x 256 samples after its detection, whatever its state, so that age never
  // wraps. A candidate matches a channel when it was found before the channel's detection or within
  // HEADER_LEN periods after it, which is decided on the two ages, so the order of the scans does
  // not matter.
  logic       scanning;
  logic [7:0] elapsed;
  logic [7:0] cand_elapsed;
  logic [7:0] phase_distance;
  logic [1:0] bin_distance;
  logic       fields;
  logic       recent;
  logic       match;
  logic       allocated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  assign elapsed        = sample_number[12:5] - word_time;
  assign cand_elapsed   = sample_number[12:5] - cand_time[12:5];
  assign phase_distance = cand_phase - word[19:12] + 8'd2;
  assign bin_distance   = cand_bin - word[21:20];
  assign fields         = ((kind == KIND_TRACK) || (kind == KIND_DONE) || ((kind == KIND_FREE) && word_valid)) && word[46];
  assign recent         = {1'b0, elapsed} <= {1'b0, cand_elapsed} + {1'b0, word_header_len, 3'd0};
  assign match          = fields && (word[11] == cand_beam) && (word[10] == cand_bank) && (phase_distance <= 8'd4)
                          && (bin_distance != 2'd2) && recent;
  assign timeout        = elapsed > {1'b0, word_header_len - 4'd2, 3'd6};

  // The word of a channel that starts at this turn still shows its old fields
  assign forget         = fields && !allocated && ({1'b0, elapsed} > {1'b0, word_header_len, 4'd0} - 9'd8);

  // EXPIRY
  logic [16:0] age;
  logic        expired;

  assign age     = sample_number[16:0] - cand_time;
  assign expired = age > {5'd0, cfg_header_len - 4'd1, 8'd0};

  // A channel judges a period boundary within 74 samples: the first segment ends 64 samples after it,
  // its dot product leaves the loop filter six turns later, and the channel's boundary lies up to 2.5
  // samples after the candidate's. A restart falls 96 to 176 samples after a boundary of the burst, so
  // that the old channel has judged the boundary before and the new one has a whole segment before the
  // next.
  logic restart_window;

  assign restart_window = (age[7:0] >= 8'd96) && (age[7:0] <= 8'd176);

  // START VALUES
  // The channel starts at its next turn, on the sample after this one: chip 0 of a period lies at
  // phase + 1/2 + pfrac / 16. The code position runs half a sample ahead of that, which puts the
  // chip edges of the replica in the middle of the best alignment on the sample grid.
  // The candidate's part of the position is registered. The head candidate only changes while
  // cand_valid is low, and a start comes at least five slots after it rises. Bin 2 starts at -2 bins
  // when the candidate lies on the -63.75 kHz side.
  logic       pfrac_positive;
  logic [7:0] start_offset;
  logic [3:0] start_fraction;
  logic [6:0] start_bin_word;

  assign pfrac_positive  = !cand_pfrac[3] && (cand_pfrac != 4'd0);

  always_ff @(posedge clk) begin
    start_offset   <= 8'(!pfrac_positive) - cand_phase;
    start_fraction <= 4'd0 - cand_pfrac;
  end

  assign start_position  = {sample_number[7:0] + start_offset, start_fraction};
  assign start_bin_word  = {cand_bin[1] && (cand_bin[0] || cand_side), cand_bin, 4'd0} + {{3{cand_bfrac[3]}}, cand_bfrac};
  assign start_frequency = {{5{start_bin_word[6]}}, start_bin_word, 8'd0};
  assign start_length    = cfg_payload_len + 8'd5;

  // ALLOCATION
  typedef enum logic [1:0] {
    ALLOC_IDLE,
    ALLOC_SCAN,
    ALLOC_EVICT,
    ALLOC_START
  } alloc_state_t;

  alloc_state_t alloc_state;
  logic [2:0]   rounds;
  logic         found_free;
  logic [3:0]   free_channel;
  logic         found_near;
  logic [3:0]   near_channel;
  logic [14:0]  near_rank;
  logic         held;              // a matching channel cannot be replaced
  logic         found_weakest;
  logic [3:0]   weakest_channel;
  logic [7:0]   weakest_peak;
  logic         displace;          // the eviction makes room for a stronger burst
  logic         decide;
  logic         target_turn;

  // A tracking channel shows its detection fields on at least one turn in four, and a record can
  // take one such turn, so the scan lasts five slots
  assign scanning    = alloc_state == ALLOC_SCAN;
  assign decide      = scanning && quant_valid && (rounds == 3'd4);
  assign target_turn = (turn_channel == free_channel) && turn_valid && !turn_late && !alloc_hold;
  assign allocate    = (alloc_state == ALLOC_START) && target_turn;
  assign evict_now   = (alloc_state == ALLOC_EVICT) && target_turn;

  // STATE OF THE CHANNELS
  // Header state and detection of the channel whose word is in the register, and state of the target
  logic       word_searching;
  logic [7:0] word_peak;
  logic [1:0] word_integration;
  logic       target_searching;
  logic       target_busy;

  always_comb begin
    word_searching   = 1'b0;
    word_peak        = '0;
    word_integration = '0;
    target_searching = 1'b0;
    target_busy      = 1'b0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (word_channel == 4'(channel)) begin
        word_searching   = searching[channel];
        word_peak        = detect_peaks[channel];
        word_integration = detect_integrations[channel];
      end
      if (free_channel == 4'(channel)) begin
        target_searching = searching[channel];
        target_busy      = busy[channel];
      end
    end
  end

  // PEAK FACTORS
  // The PEAK bytes are floating, so adding 0x10 to the exponent asks for twice the sum and 0x20 for four times.
  // Sums scale with INTEG_LEN, so only detections of the same integration length are compared.
  logic same_place;
  logic comparable;
  logic replaceable;
  logic weaker;
  logic displacing;

  assign same_place  = (word[19:12] == cand_phase) && (word[21:20] == cand_bin);
  assign comparable  = word_searching && (word_integration == cand_integration);
  assign replaceable = comparable && !same_place && ({1'b0, cand_peak} >= {1'b0, word_peak} + 9'h010);
  assign weaker      = !found_weakest || (word_peak < weakest_peak);
  assign displacing  = found_weakest && ({1'b0, cand_peak} >= {1'b0, weakest_peak} + 9'h020);

  // NEAREST MATCH
  // Ranked by code-phase distance, bin distance, PEAK and channel number, lowest first
  logic [1:0]  phase_offset;
  logic [14:0] rank;

  assign phase_offset = (phase_distance[2:0] == 3'd2) ? 2'd0 : (phase_distance[0] ? 2'd1 : 2'd2);
  assign rank         = {phase_offset, bin_distance[0], word_peak, word_channel};

  // EXPIRY EVENTS
  // A channel that gives up without finding the reversal was started after its header had ended, so it
  // counts as an expired candidate too. An abandon in the cycle of an allocation expiry is counted a
  // cycle later.
  logic expire_now;
  logic abandon_now;
  logic abandon_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon_now  <= 1'b0;
      abandon_late <= 1'b0;
    end else begin
      abandon_now  <= result_abandon;
      abandon_late <= abandon_now && expire_now;
    end
  end

  assign ev_cand_expired = expire_now || abandon_now || abandon_late;

  // The job of an evicted channel's turn is dropped, so that no loop result acts on the freed channel
  logic evicted;

  assign evicted = evict_now && target_searching;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_evicted <= 1'b0;
    end else begin
      word_evicted <= evicted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_state       <= ALLOC_IDLE;
      rounds            <= 3'd0;
      found_free        <= 1'b0;
      free_channel      <= 4'd0;
      found_near        <= 1'b0;
      near_channel      <= 4'd0;
      near_rank         <= '0;
      held              <= 1'b0;
      found_weakest     <= 1'b0;
      weakest_channel   <= 4'd0;
      weakest_peak      <= 8'd0;
      displace          <= 1'b0;
      cand_pop          <= 1'b0;
      cand_requeue      <= 1'b0;
      expire_now        <= 1'b0;
      ev_cand_merged    <= 1'b0;
      ev_cand_displaced <= 1'b0;
    end else begin
      cand_pop          <= 1'b0;
      cand_requeue      <= 1'b0;
      expire_now        <= 1'b0;
      ev_cand_merged    <= 1'b0;
      ev_cand_displaced <= 1'b0;
      case (alloc_state)
        ALLOC_IDLE: begin
          if (cand_valid && !alloc_hold && quant_valid) begin
            alloc_state   <= ALLOC_SCAN;
            rounds        <= 3'd0;
            found_free    <= 1'b0;
            found_near    <= 1'b0;
            held          <= 1'b0;
            found_weakest <= 1'b0;
          end
        end
        ALLOC_SCAN: begin
          // A candidate that could replace every channel it matches restarts the nearest one
          if (match && (!found_near || (rank < near_rank))) begin
            found_near   <= 1'b1;
            near_channel <= word_channel;
            near_rank    <= rank;
          end
          if (match && !replaceable) begin
            held <= 1'b1;
          end
          if ((kind == KIND_FREE) && word_valid && !found_free) begin
            found_free   <= 1'b1;
            free_channel <= word_channel;
          end
          if (word_valid && comparable && weaker) begin
            found_weakest   <= 1'b1;
            weakest_channel <= word_channel;
            weakest_peak    <= word_peak;
          end
          if (quant_valid) begin
            rounds <= rounds + 3'd1;
          end
          if (decide) begin
            displace <= 1'b0;
            if (expired || held) begin
              alloc_state    <= ALLOC_IDLE;
              cand_pop       <= 1'b1;
              expire_now     <= expired;
              ev_cand_merged <= !expired;
            end else if (found_near && !restart_window) begin
              alloc_state  <= ALLOC_IDLE;
              cand_requeue <= 1'b1;
            end else if (found_near) begin
              alloc_state  <= ALLOC_EVICT;
              free_channel <= near_channel;
            end else if (found_free) begin
              alloc_state <= ALLOC_START;
            end else if (displacing) begin
              alloc_state  <= ALLOC_EVICT;
              free_channel <= weakest_channel;
              displace     <= 1'b1;
            end else begin
              alloc_state  <= ALLOC_IDLE;
              cand_requeue <= 1'b1;
            end
          end
        end
        // The scan read the target up to five slots ago. A channel that has found its reversal since then is
        // kept, and one that has been released is simply allocated.
        ALLOC_EVICT: begin
          if (alloc_hold) begin
            alloc_state <= ALLOC_IDLE;
          end else if (evict_now) begin
            if (target_searching || !target_busy) begin
              alloc_state       <= ALLOC_START;
              ev_cand_merged    <= target_searching && !displace;
              ev_cand_displaced <= target_searching && displace;
            end else begin
              alloc_state    <= ALLOC_IDLE;
              cand_pop       <= !displace;
              cand_requeue   <= displace;
              ev_cand_merged <= !displace;
            end
          end
        end
        default: begin
          if (alloc_hold) begin
            alloc_state <= ALLOC_IDLE;
          end else if (allocate) begin
            alloc_state <= ALLOC_IDLE;
            cand_pop    <= 1'b1;
          end
        end
      endcase
    end
  end

  // CHANNEL RECORDS
  // Arrival in 1/16 sample: the data began position / 16 samples before the sample of the turn, less
  // the half sample by which the position runs ahead, and the header HEADER_LEN periods before that.
  // The turn was a cycle earlier, so a slot start since quant_valid means that sample_number has moved
  // on by one.
  logic        slot_moved;
  logic        record_take;
  logic [31:0] arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_moved <= 1'b0;
    end else if (quant_valid) begin
      slot_moved <= 1'b0;
    end else if (slot_start) begin
      slot_moved <= 1'b1;
    end
  end

  // The take is decoded from the turn's word ahead of the word register, which gives the same value
  // in every cycle.
  assign record_free = !rec_wr_valid && !record_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_take <= 1'b0;
    end else begin
      record_take <= turn_valid && (turn_word[2:0] == KIND_REPORT) && !turn_word[49] && record_free;
    end
  end

  assign arrival     = {sample_number, 4'd8} - {16'd0, word[33:30], word[45:34]}
                       - {27'd0, slot_moved || slot_start, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr_valid <= 1'b0;
    end else if (record_take) begin
      rec_wr_valid <= 1'b1;
    end else if (rec_wr_ready) begin
      rec_wr_valid <= 1'b0;
    end
  end

  logic record_clk;

  brx_clock_gate u_record_gate (.clk(clk), .enable(record_take), .scan_en(scan_en), .gclk(record_clk));

  always_ff @(posedge record_clk) begin
    rec_wr_channel <= word_channel;
    rec_wr_data    <= {arrival, word[65:50]};
  end

  // DONE QUEUE
  // A finishing channel takes the finish count as its stamp, and requests go out in stamp order:
  // while no request is out, the channel whose stamp is the head shows its length and peak
  logic       finish;
  logic       request_load;
  logic       request_clk;

  assign finish       = (kind == KIND_SUM) && !word[34] && !word[35] && word[36];
  assign request_load = !dec_req_valid && (kind == KIND_REPORT) && word[49];

  assign head_next = (dec_req_valid && dec_req_ready) ? head + 4'd1 : head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_count  <= 4'd0;
      head          <= 4'd0;
      dec_req_valid <= 1'b0;
    end else begin
      if (finish) begin
        finish_count <= finish_count + 4'd1;
      end
      if (dec_req_valid && dec_req_ready) begin
        dec_req_valid <= 1'b0;
        head          <= head + 4'd1;
      end else if (request_load) begin
        dec_req_valid <= 1'b1;
      end
    end
  end

  brx_clock_gate u_request_gate (.clk(clk), .enable(request_load), .scan_en(scan_en), .gclk(request_clk));

  always_ff @(posedge request_clk) begin
    dec_req_channel <= word_channel;
    dec_req_len     <= word[57:50] - 8'd5;
    dec_req_info    <= {word[11], word[10], word[65:58]};
  end

  // RELEASE
  logic       release_pending;
  logic [3:0] release_target;

  assign release_now = release_pending && (turn_channel == release_target);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
      release_target  <= 4'd0;
    end else if (dec_release) begin
      release_pending <= 1'b1;
      release_target  <= dec_release_channel;
    end else if (release_now && turn_valid) begin
      release_pending <= 1'b0;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channels_busy <= 5'd0;
    end else begin
      channels_busy <= channels_busy + 5'(allocate) - 5'(release_now && turn_valid) - 5'(result_abandon) -
                       5'(evicted);
    end
  end

  always_comb begin
    bank_in_use = 2'b00;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      bank_in_use = bank_in_use | bank_use[channel];
    end
  end

endmodule
