// One tracking channel: carrier and code NCOs, prompt and early-minus-late correlators, per-channel loop state.
module brx_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Requantized samples of both beams, held for the slot
  input  logic [5:0]  quant_b0,
  input  logic [5:0]  quant_b1,

  // Turn of this channel, and the word that the bank reads at the turn
  input  logic        turn,
  output logic [65:0] read_word,

  // Chip looked up for the turn, valid in the next cycle
  input  logic        chip,

  // Bank commands, acting at the turn
  input  logic        allocate,
  input  logic        record_free,
  input  logic        release_channel,
  input  logic        evict_channel,
  input  logic [3:0]  finish_count,
  input  logic        forget_fields,
  input  logic [3:0]  request_head_next,

  // Start values for an allocation
  input  logic        start_beam,
  input  logic        start_bank,
  input  logic [7:0]  start_phase,
  input  logic [1:0]  start_bin,
  input  logic [7:0]  start_time,
  input  logic [7:0]  start_peak,
  input  logic [1:0]  start_integration,
  input  logic [11:0] start_position,
  input  logic [19:0] start_frequency,
  input  logic [3:0]  start_header_len,
  input  logic [7:0]  start_length,
  input  logic [2:0]  start_soft_shift,

  // Loop filter results, for the channel whose turn was three cycles earlier, and the two load flags a
  // cycle ahead
  input  logic [9:0]  result_hold,
  input  logic        result_load_hold,
  input  logic [9:0]  result_partial,
  input  logic        result_load_partial,
  input  logic [4:0]  result_position_step,
  input  logic [19:0] result_frequency_step,
  input  logic        result_load_frequency_next,
  input  logic        result_dot,
  input  logic        result_dot_next,
  input  logic        result_dot_negative,
  input  logic        result_check,
  input  logic        result_abandon,

  output logic        busy,
  output logic        searching,
  output logic [7:0]  detect_peak,
  output logic [1:0]  detect_integration,
  output logic [1:0]  bank_use
);

  // CHANNEL STATES
  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] HEADER   = 3'd1;
  localparam logic [2:0] INVERTED = 3'd2;
  localparam logic [2:0] DATA     = 3'd3;
  localparam logic [2:0] DONE     = 3'd4;

  // READ KINDS
  localparam logic [2:0] KIND_FREE    = 3'd0;
  localparam logic [2:0] KIND_TRACK   = 3'd1;
  localparam logic [2:0] KIND_DONE    = 3'd2;
  localparam logic [2:0] KIND_REPORT  = 3'd3;
  localparam logic [2:0] KIND_NORM    = 3'd4;
  localparam logic [2:0] KIND_PRODUCT = 3'd5;
  localparam logic [2:0] KIND_SUM     = 3'd6;
  localparam logic [2:0] KIND_FREQ    = 3'd7;

  // REGISTERS
  logic [2:0]         state;
  logic [3:0]         step;               // turns since the last unit ended, 8 when no jobs are due
  logic [8:0]         step_hot;           // one-hot copy of step
  logic               clear;              // next sample starts a new sum
  logic               primed;             // a reference prompt sum is held
  logic               dot_negative;
  logic               record_pending;
  logic               reference_pending;  // the next symbol jobs serve the last header symbol
  logic               chip_early;         // early chip of the current sample
  logic               chip_previous;
  logic               chip_late;
  logic [19:0]        phase_acc;
  logic signed [19:0] frequency;
  logic [11:0]        position;           // code position in 1/16 sample, period of 256 samples
  logic signed [11:0] prompt_i;
  logic signed [11:0] prompt_q;
  logic signed [12:0] early_late;
  logic signed [4:0]  hold_i;
  logic signed [4:0]  hold_q;
  logic signed [4:0]  ref_i;
  logic signed [4:0]  ref_q;
  logic signed [9:0]  partial;
  logic               code_move;          // the last segment's early-minus-late sum left the dead zone
  logic               code_down;
  logic [8:0]         symbol_count;
  logic [3:0]         stamp;
  logic               beam;
  logic               code_bank;
  logic [7:0]         phase;
  logic [1:0]         bin;
  logic [7:0]         detect_time;        // sample number of the detection, bits 12:5
  logic               fields_valid;       // the detection fields hold a burst since the reset
  logic               turn_delayed;
  logic [7:0]         peak;
  logic [1:0]         integration;        // INTEG_LEN - 1 of the detection
  logic [3:0]         header_len;
  logic [7:0]         length;             // PAYLOAD_LEN + 5
  logic [2:0]         soft_shift;

  // DECODE OF STATE
  logic       tracking;
  logic       in_header;
  logic [7:0] position_int;
  logic       symbol_mode;
  logic       unit_end;
  logic       unit_jobs;
  logic       data_start;
  logic       boundary;
  logic       last_symbol;
  logic       start;
  logic       active;
  logic       header_phase;
  logic       data_phase;
  logic       data_job;
  logic [2:0] kind;

  assign tracking     = (state == HEADER) || (state == INVERTED) || (state == DATA);
  assign in_header    = (state == HEADER) || (state == INVERTED);
  assign position_int = position[11:4];
  assign symbol_mode  = (state == DATA) || ((state == INVERTED) && (position_int[7:2] == 6'h3F));
  assign boundary     = position_int[7:6] == 2'd1;
  assign last_symbol  = symbol_count == {length, 1'b1};
  assign start        = turn && allocate && (state == IDLE);
  assign active       = turn && tracking;
  assign header_phase = tracking && in_header && primed;
  assign data_phase   = tracking && (state == DATA);
  assign data_job     = turn && data_phase;

  // The last four samples of the inverted period form the first reference symbol. The segment before
  // them ends at sample 243, so that its jobs and its confirming dot product finish first, and the
  // samples 244 to 251 are cleared without jobs.
  always_comb begin
    if (symbol_mode) begin
      unit_end = position_int[1:0] == 2'd3;
    end else begin
      unit_end = (position_int[5:0] == 6'd63)
                 || ((state == INVERTED) && ((position_int == 8'd243) || (position_int == 8'd251)));
    end
    unit_jobs  = unit_end && !((state == INVERTED) && (position_int == 8'd251));
    data_start = (state == INVERTED) && (position_int == 8'd255);
  end

  // SAMPLE AND CHIPS AT THE TURN
  // The arithmetic of a sample runs over the cycles after the turn, so the sample and its chip
  // weights are held from the turn
  logic [3:0] cycle;                // cycles since the turn of a tracking channel, 0 when idle
  logic [5:0] sample;
  logic       prompt_negative;
  logic       early_late_active;
  logic       early_late_negative;

  always_ff @(posedge clk) begin
    if (turn) begin
      sample              <= beam ? quant_b1 : quant_b0;
      prompt_negative     <= position_int[0] ? chip_late : chip_early;
      early_late_active   <= chip_early != chip_late;
      early_late_negative <= chip_early;
    end
  end

  // Chip history: the late chip of a sample is the early chip of the sample two before it. A start
  // clears it, so that the first samples of a burst do not depend on what the channel held before or
  // on its power-up state.
  always_ff @(posedge clk) begin
    if (start) begin
      chip_early <= 1'b0;
    end else if (cycle == 4'd1) begin
      chip_early <= chip;
    end
    if (start) begin
      chip_previous <= 1'b0;
      chip_late     <= 1'b0;
    end else if (active) begin
      chip_previous <= chip_early;
      chip_late     <= chip_previous;
    end
  end

  // TERMS OF THE ROTATION
  // Sector k of the phase stands for 45k + 22.5 degrees, with cosine and sine taken as 2 and 1.
  // A rotated component is the sum of two terms, x_i c + x_q s or x_q c - x_i s, and each term goes
  // into a sum in its own cycle.
  logic [2:0] sector;
  logic       big_cos;
  logic       negative_cos;
  logic       negative_sin;
  logic [2:0] term_level;
  logic       term_double;
  logic       term_negate;
  logic       early_late_sign;
  logic [4:0] term_magnitude;
  logic       term_negative;

  assign sector       = phase_acc[19:17];
  assign big_cos      = sector[1] ~^ sector[0];
  assign negative_cos = sector[2] ^ sector[1];
  assign negative_sin = sector[2];

  // Order of the terms: cycles 4 to 7 the prompt, 8 to 11 the early-minus-late sum, each as
  // x_i c, x_q s, x_q c, -x_i s
  always_comb begin
    case (cycle[1:0])
      2'd0: begin
        term_level  = sample[5:3];
        term_double = big_cos;
        term_negate = negative_cos;
      end
      2'd1: begin
        term_level  = sample[2:0];
        term_double = !big_cos;
        term_negate = negative_sin;
      end
      2'd2: begin
        term_level  = sample[2:0];
        term_double = big_cos;
        term_negate = negative_cos;
      end
      default: begin
        term_level  = sample[5:3];
        term_double = !big_cos;
        term_negate = !negative_sin;
      end
    endcase
    // The early-minus-late sum takes each component with the sign of the reference prompt
    early_late_sign = cycle[1] ? ref_q[4] : ref_i[4];
    term_magnitude  = term_double ? {1'b0, term_level[1:0], 2'b10} : {2'b00, term_level[1:0], 1'b1};
    if (cycle[3]) begin
      term_negative = term_level[2] ^ term_negate ^ early_late_sign ^ early_late_negative;
    end else begin
      term_negative = term_level[2] ^ term_negate ^ prompt_negative;
    end
  end

  // SHARED ADDER
  // One adder steps every sum of the channel, one per cycle: loop results in cycle 3, the prompt in
  // cycles 4 to 7, the early-minus-late sum in 8 to 11, the carrier phase in 12 and the code position
  // in 13
  logic               results;
  logic               frequency_result;
  logic               position_result;
  logic               prompt_i_step;
  logic               prompt_q_step;
  logic               early_late_step;
  logic               phase_step;
  logic               position_step;
  logic               first_term;
  logic signed [19:0] operand_a;
  logic signed [19:0] operand_b;
  logic signed [19:0] adder_sum;

  assign results          = cycle == 4'd3;
  assign prompt_i_step    = (cycle == 4'd4) || (cycle == 4'd5);
  assign prompt_q_step    = (cycle == 4'd6) || (cycle == 4'd7);
  assign early_late_step  = in_header && !symbol_mode && (cycle >= 4'd8) && (cycle <= 4'd11);
  assign phase_step       = in_header && (cycle == 4'd12);
  assign position_step    = cycle == 4'd13;
  assign first_term       = clear && ((cycle == 4'd4) || (cycle == 4'd6) || (cycle == 4'd8));

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    if (frequency_result) begin
      operand_a = frequency;
      operand_b = $signed(result_frequency_step);
    end else if (position_result) begin
      operand_a = 20'(position);
      operand_b = 20'($signed(result_position_step));
    end else if (cycle == 4'd12) begin
      operand_a = $signed(phase_acc);
      operand_b = frequency;
    end else if (cycle == 4'd13) begin
      operand_a = 20'(position);
      operand_b = 20'sd16;
    end else begin
      if (!first_term) begin
        if (cycle[3]) begin
          operand_a = 20'(early_late);
        end else if (cycle[1]) begin
          operand_a = 20'(prompt_q);
        end else begin
          operand_a = 20'(prompt_i);
        end
      end
      if (!early_late_step || early_late_active) begin
        operand_b = term_negative ? -20'($signed({1'b0, term_magnitude})) : 20'($signed({1'b0, term_magnitude}));
      end
    end
  end

  assign adder_sum = operand_a + operand_b;

  // The two results that steer the adder are qualified a cycle ahead from the filter's next flags, so
  // that the filter's fan-out to every channel stays off the paths through the adder. Each register
  // equals the product of results and the flag in every cycle, because cycle reaches 3 only from 2
  // without a turn.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_result <= 1'b0;
      position_result  <= 1'b0;
    end else begin
      frequency_result <= result_load_frequency_next && !turn && (cycle == 4'd2);
      position_result  <= result_dot_next && !turn && (cycle == 4'd2);
    end
  end

  // CLOCK GATES
  logic phase_clk;
  logic frequency_clk;
  logic position_clk;
  logic prompt_i_clk;
  logic prompt_q_clk;
  logic early_late_clk;
  logic ref_clk;
  logic partial_clk;
  logic symbol_clk;
  logic static_clk;
  logic phase_load;
  logic frequency_load;
  logic position_load;
  logic ref_load;
  logic partial_load;
  logic symbol_load;

  assign phase_load     = start || phase_step;
  assign frequency_load = start || frequency_result;
  assign position_load  = start || position_result || position_step;
  assign ref_load       = active && ((in_header && (step == 4'd7)) || ((state == DATA) && (step == 4'd3)));
  assign partial_load   = results && result_load_partial;
  assign symbol_load    = (active && data_start) || (data_job && (step == 4'd3) && !reference_pending);

  brx_clock_gate u_phase_gate      (.clk(clk), .enable(phase_load),      .scan_en(scan_en), .gclk(phase_clk));
  brx_clock_gate u_frequency_gate  (.clk(clk), .enable(frequency_load),  .scan_en(scan_en), .gclk(frequency_clk));
  brx_clock_gate u_position_gate   (.clk(clk), .enable(position_load),   .scan_en(scan_en), .gclk(position_clk));
  brx_clock_gate u_prompt_i_gate   (.clk(clk), .enable(prompt_i_step),   .scan_en(scan_en), .gclk(prompt_i_clk));
  brx_clock_gate u_prompt_q_gate   (.clk(clk), .enable(prompt_q_step),   .scan_en(scan_en), .gclk(prompt_q_clk));
  brx_clock_gate u_early_late_gate (.clk(clk), .enable(early_late_step), .scan_en(scan_en), .gclk(early_late_clk));
  brx_clock_gate u_ref_gate        (.clk(clk), .enable(ref_load),        .scan_en(scan_en), .gclk(ref_clk));
  brx_clock_gate u_partial_gate    (.clk(clk), .enable(partial_load),    .scan_en(scan_en), .gclk(partial_clk));
  brx_clock_gate u_symbol_gate     (.clk(clk), .enable(symbol_load),     .scan_en(scan_en), .gclk(symbol_clk));
  brx_clock_gate u_static_gate     (.clk(clk), .enable(start),           .scan_en(scan_en), .gclk(static_clk));

  // DATAPATH REGISTERS
  // The carrier phase starts from zero, so that a burst's result does not depend on what the
  // channel held before
  always_ff @(posedge phase_clk) begin
    phase_acc <= start ? '0 : adder_sum;
  end

  always_ff @(posedge frequency_clk) begin
    frequency <= start ? $signed(start_frequency) : adder_sum;
  end

  always_ff @(posedge position_clk) begin
    position <= start ? start_position : adder_sum[11:0];
  end

  always_ff @(posedge prompt_i_clk) begin
    prompt_i <= adder_sum[11:0];
  end

  always_ff @(posedge prompt_q_clk) begin
    prompt_q <= adder_sum[11:0];
  end

  always_ff @(posedge early_late_clk) begin
    early_late <= adder_sum[12:0];
  end

  always_ff @(posedge clk) begin
    if (results && result_load_hold) begin
      hold_i    <= result_hold[9:5];
      hold_q    <= result_hold[4:0];
      code_move <= result_partial != 10'sd0;
      code_down <= result_partial[9];
    end
  end

  always_ff @(posedge ref_clk) begin
    ref_i <= hold_i;
    ref_q <= hold_q;
  end

  always_ff @(posedge partial_clk) begin
    partial <= result_partial;
  end

  always_ff @(posedge symbol_clk) begin
    symbol_count <= data_start ? 9'd0 : symbol_count + 9'd1;
  end

  always_ff @(posedge static_clk) begin
    beam        <= start_beam;
    code_bank   <= start_bank;
    phase       <= start_phase;
    bin         <= start_bin;
    detect_time <= start_time;
    peak        <= start_peak;
    integration <= start_integration;
    header_len  <= start_header_len;
    length      <= start_length;
    soft_shift  <= start_soft_shift;
  end

  // CONTROL
  logic record_wanted;

  assign record_wanted = (state == DATA) && record_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      step              <= 4'd8;
      step_hot          <= 9'h100;
      clear             <= 1'b0;
      primed            <= 1'b0;
      dot_negative      <= 1'b0;
      record_pending    <= 1'b0;
      reference_pending <= 1'b0;
      cycle             <= 4'd0;
      stamp             <= 4'd0;
      fields_valid      <= 1'b0;
      turn_delayed      <= 1'b0;
    end else begin
      turn_delayed <= turn;

      // The bank ages out the detection fields a cycle after the turn that showed them
      if (turn_delayed && forget_fields) begin
        fields_valid <= 1'b0;
      end

      // The cycle count follows only the turn of a tracking channel
      if (turn) begin
        cycle <= {3'd0, active};
      end else if (cycle == 4'd13) begin
        cycle <= 4'd0;
      end else if (cycle != 4'd0) begin
        cycle <= cycle + 4'd1;
      end

      if (start) begin
        fields_valid      <= 1'b1;
        state             <= HEADER;
        step              <= 4'd8;
        step_hot          <= 9'h100;
        clear             <= 1'b1;
        primed            <= 1'b0;
        record_pending    <= 1'b0;
        reference_pending <= 1'b0;
      end

      if (position_step) begin
        clear <= unit_end;
      end

      if (active) begin
        if (unit_jobs) begin
          step     <= 4'd0;
          step_hot <= 9'h001;
        end else if (unit_end || (step == 4'd8) || (step == 4'd7)) begin
          step     <= 4'd8;
          step_hot <= 9'h100;
        end else begin
          step     <= step + 4'd1;
          step_hot <= {step_hot[7:0], 1'b0};
        end
        if (data_start) begin
          state             <= DATA;
          record_pending    <= 1'b1;
          reference_pending <= 1'b1;
        end
        if (in_header && (step == 4'd7)) begin
          primed <= 1'b1;
        end
        if (data_job && (step == 4'd3)) begin
          reference_pending <= 1'b0;
          if (last_symbol && !reference_pending) begin
            state <= DONE;
          end
        end
        if ((kind == KIND_REPORT) && record_free) begin
          record_pending <= 1'b0;
        end
      end

      // The bank counts a finish in the cycle after the turn
      if ((cycle == 4'd1) && (state == DONE)) begin
        stamp <= finish_count;
      end

      if (turn && release_channel && (state == DONE)) begin
        state <= IDLE;
      end

      // The bank takes a channel out of its header for a stronger candidate, which then starts it at its next
      // turn. The bank drops the loop filter's job of this turn, so no result can act on the freed channel.
      if (turn && evict_channel && (state == HEADER)) begin
        state <= IDLE;
      end

      if (results && result_dot) begin
        dot_negative <= result_dot_negative;
      end

      // A boundary check after the latest end of the header releases the channel, whatever the sign, and
      // so does a negative dot product in the rest of the inverted period
      if (results && result_abandon) begin
        state <= IDLE;
      end else if (results && result_check && dot_negative) begin
        state <= INVERTED;
      end
    end
  end

  // HEAD MATCH
  // The compare of the stamp with the bank's head is registered from the next values of both, so that
  // head_match equals (stamp == head) in every cycle, while the head's fan-out to the channels
  // stays off the path through the read word. Both are zero after the reset.
  logic [3:0] stamp_next;
  logic       head_match;

  assign stamp_next = ((cycle == 4'd1) && (state == DONE)) ? finish_count : stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_match <= 1'b1;
    end else begin
      head_match <= stamp_next == request_head_next;
    end
  end

  // READ WORD
  // The bank reads the word only at this channel's turn, so the kind leaves the turn out: that keeps the
  // turn decode off the path through the bank's word multiplexer. The kind takes no input from the
  // bank either. A finished channel at the head of the done queue, and a channel with its record
  // pending, show REPORT with the fields of both outcomes, and the bank turns the word into DONE or
  // TRACK when no request or record can be taken at the turn.
  always_comb begin
    if (state == IDLE) begin
      kind = KIND_FREE;
    end else if (state == DONE) begin
      kind = head_match ? KIND_REPORT : KIND_DONE;
    end else if (tracking && step_hot[0]) begin
      kind = KIND_NORM;
    end else if ((header_phase || data_phase) && step_hot[1]) begin
      kind = KIND_PRODUCT;
    end else if (header_phase && step_hot[5]) begin
      kind = KIND_PRODUCT;
    end else if ((header_phase || data_phase) && step_hot[3]) begin
      kind = KIND_SUM;
    end else if (header_phase && step_hot[7]) begin
      kind = KIND_FREQ;
    end else if (record_wanted) begin
      kind = KIND_REPORT;
    end else begin
      kind = KIND_TRACK;
    end
  end

  // The operands of the loop filter's multiplier follow the step: hold_i or hold_q by ref_i or ref_q
  logic signed [4:0] multiplier_a;
  logic signed [4:0] multiplier_b;

  assign multiplier_a = (step[2] ^ step[1]) ? hold_q : hold_i;
  assign multiplier_b = step[1] ? ref_q : ref_i;

  // Every turn without a job shows the detection fields, kept after a release, so that a second
  // detection of a burst merges even when its channel has finished
  always_comb begin
    read_word        = '0;
    read_word[2:0]   = kind;
    read_word[9:3]   = position_int[7:1];
    read_word[10]    = code_bank;
    read_word[11]    = beam;
    read_word[19:12] = phase;
    read_word[21:20] = bin;
    read_word[29:22] = detect_time;
    read_word[33:30] = header_len;
    case (kind)
      KIND_FREE, KIND_TRACK: begin
        read_word[46] = fields_valid;
      end
      KIND_DONE, KIND_REPORT: begin
        read_word[46] = fields_valid;
        if (state == DONE) begin
          read_word[37:34] = stamp;
          read_word[49]    = 1'b1;
          read_word[57:50] = length;
          read_word[65:58] = peak;
        end else begin
          read_word[45:34] = position;
          read_word[65:50] = frequency[19:4];
        end
      end
      KIND_NORM: begin
        read_word[23:12] = prompt_i;
        read_word[35:24] = prompt_q;
        read_word[48:36] = early_late;
        read_word[49]    = state == DATA;
      end
      KIND_PRODUCT, KIND_SUM, KIND_FREQ: begin
        read_word[16:12] = multiplier_a;
        read_word[21:17] = multiplier_b;
        if (!(in_header && (step == 4'd5))) begin
          read_word[31:22] = partial;
        end
        read_word[34]    = in_header && (!step[2] || (step[1] && dot_negative));
        read_word[35]    = step[2] ? (!step[1] && (state == HEADER) && boundary)
                                   : (step[1] && ((state == INVERTED) || reference_pending));
        read_word[36]    = !in_header && last_symbol;
        read_word[39:37] = in_header ? {1'b0, code_move, code_down} : soft_shift;
        read_word[48:40] = symbol_count;
      end
      default: begin
      end
    endcase
  end

  assign busy               = state != IDLE;
  assign searching          = state == HEADER;
  assign detect_peak        = peak;
  assign detect_integration = integration;
  assign bank_use           = {busy && code_bank, busy && !code_bank};

endmodule
