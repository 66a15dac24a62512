// Refinement of each peak: Doppler fraction from the bin powers, code-phase fraction from early and late ring correlations.
module brx_refiner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         det_valid,
  output logic         det_ready,
  input  logic         det_beam,
  input  logic         det_bank,
  input  logic [1:0]   det_bin,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  det_time,            // bits 19:17 go unused, since the candidate keeps 17 bits of time
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  det_peak,
  input  logic [15:0]  det_upper,
  input  logic [15:0]  det_lower,
  input  logic         integ_boundary,
  input  logic [2:0]   cfg_integ_len,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  sample_number,       // bits 10:8 only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] code_bank0,
  input  logic [127:0] code_bank1,
  output logic [1:0]   ring_rd_valid,
  input  logic [1:0]   ring_rd_ready,
  output logic [7:0]   ring_rd_addr,
  input  logic [1:0]   ring_rd_data_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  ring_rd_data_b0,      // sample tags in bits 3:0 of each lane go unused
  input  logic [63:0]  ring_rd_data_b1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         push_valid,
  output logic [47:0]  push_data,
  output logic [1:0]   ref_bank_in_use
);

  // DETECTION QUEUE

  // Four entries. The head stays in place while it is refined and leaves with its candidate.
  logic [3:0]       entry_valid;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic             push;
  logic             pop;
  logic [3:0]       queue_beam;
  logic [3:0]       queue_bank;
  logic [3:0][1:0]  queue_bin;
  logic [3:0][16:0] queue_time;
  logic [3:0][15:0] queue_peak;
  logic [3:0][15:0] queue_upper;
  logic [3:0][15:0] queue_lower;

  assign det_ready = !entry_valid[tail];
  assign push      = det_valid && det_ready;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_beam;
    logic        entry_bank;
    logic [1:0]  entry_bin;
    logic [16:0] entry_time;
    logic [15:0] entry_peak;
    logic [15:0] entry_upper;
    logic [15:0] entry_lower;
    logic        entry_clk;

    brx_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && (tail == 2'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_beam  <= 1'b0;
        entry_bank  <= 1'b0;
        entry_bin   <= '0;
        entry_time  <= '0;
        entry_peak  <= '0;
        entry_upper <= '0;
        entry_lower <= '0;
      end else begin
        entry_beam  <= det_beam;
        entry_bank  <= det_bank;
        entry_bin   <= det_bin;
        entry_time  <= det_time[16:0];
        entry_peak  <= det_peak;
        entry_upper <= det_upper;
        entry_lower <= det_lower;
      end
    end

    assign queue_beam[index]  = entry_beam;
    assign queue_bank[index]  = entry_bank;
    assign queue_bin[index]   = entry_bin;
    assign queue_time[index]  = entry_time;
    assign queue_peak[index]  = entry_peak;
    assign queue_upper[index] = entry_upper;
    assign queue_lower[index] = entry_lower;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (push && (tail == 2'(index))) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && (head == 2'(index))) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  always_comb begin
    ref_bank_in_use = '0;
    for (int index = 0; index < 4; index++) begin
      if (entry_valid[index]) begin
        ref_bank_in_use[queue_bank[index]] = 1'b1;
      end
    end
  end

  logic        beam;
  logic        bank;
  logic [1:0]  bin;
  logic [16:0] peak_time;
  logic [15:0] peak_sum;

  assign beam      = queue_beam[head];
  assign bank      = queue_bank[head];
  assign bin       = queue_bin[head];
  assign peak_time = queue_time[head];
  assign peak_sum  = queue_peak[head];

  // SEQUENCE

  typedef enum logic [3:0] {
    IDLE,
    DIFFERENCE,
    SWAPPED_DIFFERENCE,
    DIVISOR,
    DIVIDE,
    FRACTION,
    RING_WAIT,
    MAGNITUDE
  } state_t;

  state_t      state;
  logic        start;
  logic        code_pass;      // second pass: code-phase fraction
  logic [1:0]  count;          // division or magnitude step, back at 0 after each run of four
  logic        negative;
  logic [3:0]  quotient;
  logic [3:0]  bin_fraction;
  logic        upper_side;     // the bin pass found P+ not below P-
  logic        minus_side;     // a bin-2 peak lies on the -63.75 kHz side

  assign start = (state == IDLE) && entry_valid[head];

  // RING READS

  // The window x(n - 256 + 2j), j = 0 to 128, lies in the 65 ring words from word (n - 256) / 4 on, two
  // samples a word in lanes n mod 2 and n mod 2 + 2. Words are requested one a cycle and return in order.
  logic [6:0] reads_left;
  logic [7:0] read_address;

  assign ring_rd_valid = {2{reads_left != 7'd0}} & {beam, !beam};
  assign ring_rd_addr  = read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left   <= '0;
      read_address <= '0;
    end else if (start) begin
      reads_left   <= 7'd65;
      read_address <= peak_time[9:2] + 8'd192;
    end else if ((reads_left != 7'd0) && ring_rd_ready[beam]) begin
      reads_left   <= reads_left - 7'd1;
      read_address <= read_address + 8'd1;
    end
  end

  // WORD CAPTURE

  // Word i holds samples j0 = 2i - n[1] and j0 + 1, which take chips j0 - 1 to j0 + 1 from chip pairs i - 1
  // (kept from the last word) and i (chips 2i and 2i + 1, fetched as the word arrives). E takes x_j with chip
  // j and L takes x_j with chip j - 1, each turned by (-j)^(m k) for its chip's segment m and bin k, and by a
  // half turn for a chip of 1. Chips outside 0 to 127 add nothing.
  function automatic logic [2:0] turn(input logic [1:0] segment, input logic chip, input logic valid);
    logic [1:0] product;
    product = segment * bin;
    return {valid, product[1] ^ chip, product[0]};
  endfunction

  logic        arrive;
  logic [6:0]  word_count;
  logic [11:0] lane_a;
  logic [11:0] lane_b;
  logic [7:0][11:0] ring_rd_data;  // {i, q} of the lanes of both rings
  logic [1:0]  pair_chips;
  logic [1:0]  pair_segment;
  logic        pair_valid;
  logic [1:0]  last_chips;
  logic [1:0]  last_segment;
  logic        last_valid;
  logic [11:0] sample_a;
  logic [11:0] sample_b;
  logic [2:0]  turn_a;          // chip j0 - 1
  logic [2:0]  turn_b;          // chip j0
  logic [2:0]  turn_c;          // chip j0 + 1
  logic        sample_half;     // the word lies in the second half of its segment
  logic        sample_clk;

  assign arrive       = |ring_rd_data_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign ring_rd_data[lane]     = ring_rd_data_b0[16 * lane + 4 +: 12];
    assign ring_rd_data[lane + 4] = ring_rd_data_b1[16 * lane + 4 +: 12];
  end
  assign lane_a       = ring_rd_data[{beam, 1'b0, peak_time[0]}];
  assign lane_b       = ring_rd_data[{beam, 1'b1, peak_time[0]}];
  assign pair_chips   = bank ? code_bank1[2 * word_count[5:0] +: 2] : code_bank0[2 * word_count[5:0] +: 2];
  assign pair_segment = word_count[5:4];
  assign pair_valid   = !word_count[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count   <= '0;
      last_chips   <= '0;
      last_segment <= '0;
      last_valid   <= 1'b0;
    end else if (start) begin
      word_count <= '0;
      last_valid <= 1'b0;
    end else if (arrive) begin
      word_count   <= word_count + 7'd1;
      last_chips   <= pair_chips;
      last_segment <= pair_segment;
      last_valid   <= pair_valid;
    end
  end

  brx_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (arrive),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_a    <= '0;
      sample_b    <= '0;
      sample_half <= 1'b0;
      turn_a      <= '0;
      turn_b      <= '0;
      turn_c      <= '0;
    end else begin
      sample_a    <= lane_a;
      sample_b    <= lane_b;
      sample_half <= word_count[3];
      turn_a      <= peak_time[1] ? turn(last_segment, last_chips[0], last_valid)
                                  : turn(last_segment, last_chips[1], last_valid);
      turn_b      <= peak_time[1] ? turn(last_segment, last_chips[1], last_valid)
                                  : turn(pair_segment, pair_chips[0], pair_valid);
      turn_c      <= peak_time[1] ? turn(pair_segment, pair_chips[0], pair_valid)
                                  : turn(pair_segment, pair_chips[1], pair_valid);
    end
  end

  // WORD SUMS

  // One part of x (-j)^t: {i, q} turns to (i, q), (q, -i), (-i, -q) or (-q, i). The operand is inverted for a
  // negative part, and the carry that completes the negation goes into the word sum for the first sample and
  // into the correlation for the second.
  function automatic logic [6:0] part(input logic [11:0] sample, input logic [2:0] rotation, input logic imaginary);
    logic [5:0] value;
    logic       negate;
    value  = (rotation[0] ^ imaginary) ? sample[5:0] : sample[11:6];
    negate = rotation[1] ^ (rotation[0] && imaginary);
    return rotation[2] ? {(value ^ {6{negate}}), negate} : 7'd0;
  endfunction

  // The appended bits feed the first carry into the adder's carry-in
  function automatic logic [8:0] pair_sum(input logic [6:0] first, input logic [6:0] second);
    logic [7:0] total;
    total = 8'(({{2{first[6]}}, first[6:1], 1'b1} + {{2{second[6]}}, second[6:1], first[0]}) >> 1);
    return {total, second[0]};
  endfunction

  logic       added;
  logic       summed;
  logic       first_sum;
  logic [8:0] early_re_sum;
  logic [8:0] early_im_sum;
  logic [8:0] late_re_sum;
  logic [8:0] late_im_sum;
  logic       sum_half;
  logic       sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added     <= 1'b0;
      summed    <= 1'b0;
      first_sum <= 1'b0;
    end else begin
      added  <= arrive;
      summed <= added;
      if (added) begin
        first_sum <= (word_count == 7'd1);
      end
    end
  end

  brx_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (added),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_re_sum <= '0;
      early_im_sum <= '0;
      late_re_sum  <= '0;
      late_im_sum  <= '0;
      sum_half     <= 1'b0;
    end else begin
      sum_half     <= sample_half;
      early_re_sum <= pair_sum(part(sample_a, turn_b, 1'b0), part(sample_b, turn_c, 1'b0));
      early_im_sum <= pair_sum(part(sample_a, turn_b, 1'b1), part(sample_b, turn_c, 1'b1));
      late_re_sum  <= pair_sum(part(sample_a, turn_a, 1'b0), part(sample_b, turn_b, 1'b0));
      late_im_sum  <= pair_sum(part(sample_a, turn_a, 1'b1), part(sample_b, turn_b, 1'b1));
    end
  end

  // EARLY AND LATE CORRELATIONS

  // E re, E im, L re and L im. Each word sum goes into the low byte at once, and the byte's carry less the
  // sum's sign reaches the high bits in the next cycle. The first word sum starts the correlations.
  logic [3:0][8:0] word_sum;
  logic [3:0][7:0] correlation_low;
  logic [3:0][5:0] correlation_high;
  logic [3:0]      step_up;
  logic [3:0]      step_down;
  logic            carried;
  logic            first_high;
  logic            low_clk;
  logic            high_clk;

  assign word_sum = {late_im_sum, late_re_sum, early_im_sum, early_re_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carried    <= 1'b0;
      first_high <= 1'b0;
    end else begin
      carried <= summed;
      if (summed) begin
        first_high <= first_sum;
      end
    end
  end

  brx_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (summed),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  brx_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (carried),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  for (genvar index = 0; index < 4; index++) begin : g_correlation
    logic [8:0] low_next;

    assign low_next = 9'(({1'b0, correlation_low[index] & {8{!first_sum}}, 1'b1} + {1'b0, word_sum[index]}) >> 1);

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        correlation_low[index] <= '0;
        step_up[index]         <= 1'b0;
        step_down[index]       <= 1'b0;
      end else begin
        correlation_low[index] <= low_next[7:0];
        step_up[index]         <= low_next[8] && !word_sum[index][8];
        step_down[index]       <= !low_next[8] && word_sum[index][8];
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        correlation_high[index] <= '0;
      end else begin
        correlation_high[index] <= (correlation_high[index] & {6{!first_high}}) + 6'(step_up[index]) -
                                   6'(step_down[index]);
      end
    end
  end

  logic [13:0] early_re;
  logic [13:0] early_im;
  logic [13:0] late_re;
  logic [13:0] late_im;

  assign early_re = {correlation_high[0], correlation_low[0]};
  assign early_im = {correlation_high[1], correlation_low[1]};
  assign late_re  = {correlation_high[2], correlation_low[2]};
  assign late_im  = {correlation_high[3], correlation_low[3]};

  // HALF-SEGMENT SUMS

  // E + L of each word goes into the sum of its half of the segment, words 16m to 16m + 7 or 16m + 8 to
  // 16m + 15. A word sum is its upper eight bits plus the carry held in bit 0.
  logic [1:0][13:0] half_re;
  logic [1:0][13:0] half_im;
  logic [13:0]      pair_re;
  logic [13:0]      pair_im;
  logic             half_clk;

  assign pair_re = 14'($signed(early_re_sum[8:1])) + 14'($signed(late_re_sum[8:1])) + 14'(early_re_sum[0]) +
                   14'(late_re_sum[0]);
  assign pair_im = 14'($signed(early_im_sum[8:1])) + 14'($signed(late_im_sum[8:1])) + 14'(early_im_sum[0]) +
                   14'(late_im_sum[0]);

  brx_clock_gate u_half_gate (
    .clk     (clk),
    .enable  (start || summed),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_re <= '0;
      half_im <= '0;
    end else if (start) begin
      half_re <= '0;
      half_im <= '0;
    end else begin
      half_re[sum_half] <= half_re[sum_half] + pair_re;
      half_im[sum_half] <= half_im[sum_half] + pair_im;
    end
  end

  // BIN-2 SIDE

  // Sector k of a sum covers 45k to 45(k + 1) degrees. A burst on the + side of bin 2 turns the second half
  // 67 to 90 degrees ahead of the first, so the sector difference is 1 to 3, and 5 to 7 on the - side. A
  // difference of 0 or 4 leaves the side to the neighbouring bins.
  function automatic logic [2:0] sector(input logic [13:0] real_part, input logic [13:0] imaginary_part);
    logic [12:0] real_size;
    logic [12:0] imaginary_size;
    logic        quadrant_odd;
    real_size      = real_part[12:0] ^ {13{real_part[13]}};
    imaginary_size = imaginary_part[12:0] ^ {13{imaginary_part[13]}};
    quadrant_odd   = real_part[13] ^ imaginary_part[13];
    return {imaginary_part[13], quadrant_odd, (imaginary_size >= real_size) ^ quadrant_odd};
  endfunction

  logic [2:0] turn_sectors;

  assign turn_sectors = sector(half_re[1], half_im[1]) - sector(half_re[0], half_im[0]);

  // CANDIDATE FIELDS OF BIN 2

  // A fraction that points away from the side is taken as 0. Positive points towards bin 3, the - side.
  logic       fraction_opposed;
  logic [3:0] bin_fraction_out;
  logic       side_out;

  assign fraction_opposed = minus_side ? bin_fraction[3] : (!bin_fraction[3] && (bin_fraction != 4'd0));
  assign bin_fraction_out = ((bin == 2'd2) && fraction_opposed) ? 4'd0 : bin_fraction;
  assign side_out         = (bin == 2'd2) && minus_side;

  // MAGNITUDE OPERANDS

  // |E| and |L| are taken as |re| + |im|. Both correlations see the same carrier phase, so the ratio of these
  // sums equals the ratio of the true magnitudes, and it is linear in the chip edge's place in the sample.
  logic        ring_done;
  logic [13:0] component;

  always_comb begin
    case (count)
      2'd0:    component = early_re;
      2'd1:    component = early_im;
      2'd2:    component = late_re;
      default: component = late_im;
    endcase
  end

  assign ring_done = (word_count == 7'd65) && !added && !summed && !carried;

  // DIVIDER DATAPATH

  // One 16-bit adder forms the magnitudes, |x - d| by a swap when x < d, the divisor and the restoring division.
  // x and d hold P+ and P- (then |L| and |E|) and r the remainder. A doubled remainder above 16 bits always
  // fits. Each magnitude is at most 8,256, so their sum cannot wrap.
  logic [15:0] x;
  logic [15:0] d;
  logic [15:0] r;
  logic [15:0] alu_a;
  logic [15:0] alu_b;
  logic [15:0] alu_y;
  logic        carry;
  logic        add;
  logic        fits;

  assign add  = ((state == DIVISOR) && code_pass) || ((state == MAGNITUDE) && !component[13]);
  assign fits = ((count != 2'd0) && r[15]) || carry;

  always_comb begin
    case (state)
      DIVIDE:    alu_a = (count != 2'd0) ? {r[14:0], 1'b0} : r;
      DIVISOR:   alu_a = code_pass ? x : peak_sum;
      MAGNITUDE: alu_a = count[0] ? r : 16'd0;
      default:   alu_a = x;
    endcase
  end

  assign alu_b          = (state == MAGNITUDE) ? 16'($signed(component)) : d;
  assign {carry, alu_y} = 17'(({1'b0, alu_a, 1'b1} + {1'b0, alu_b ^ {16{!add}}, !add}) >> 1);

  // Both fractions are floor(8 x numerator / denominator), at most 8, limited to -8 to 7. A zero denominator
  // comes only with a zero numerator, and gives 0.
  logic [3:0] fraction;

  assign fraction = (d == 16'd0) ? 4'd0 : negative ? -quotient : (quotient[3] ? 4'd7 : quotient);

  // CONTROL

  logic x_load;
  logic d_load;
  logic r_load;
  logic x_clk;
  logic d_clk;
  logic r_clk;

  assign x_load = start || ((state == DIFFERENCE) && !carry) || ((state == MAGNITUDE) && (count == 2'd3));
  assign d_load = start || ((state == DIFFERENCE) && !carry) || (state == DIVISOR) ||
                  ((state == MAGNITUDE) && (count == 2'd1));
  assign r_load = (state == DIFFERENCE) || (state == SWAPPED_DIFFERENCE) || (state == DIVIDE) ||
                  (state == MAGNITUDE);

  brx_clock_gate u_x_gate (
    .clk     (clk),
    .enable  (x_load),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  brx_clock_gate u_d_gate (
    .clk     (clk),
    .enable  (d_load),
    .scan_en (scan_en),
    .gclk    (d_clk)
  );

  brx_clock_gate u_r_gate (
    .clk     (clk),
    .enable  (r_load),
    .scan_en (scan_en),
    .gclk    (r_clk)
  );

  // x and d swap when x < d. r keeps the shifted remainder when the divisor does not fit.
  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else if (state == IDLE) begin
      x <= queue_upper[head];
    end else if (state == DIFFERENCE) begin
      x <= d;
    end else begin
      x <= alu_y;
    end
  end

  always_ff @(posedge d_clk or negedge rst_n) begin
    if (!rst_n) begin
      d <= '0;
    end else if (state == IDLE) begin
      d <= queue_lower[head];
    end else if (state == DIFFERENCE) begin
      d <= x;
    end else begin
      d <= alu_y;
    end
  end

  always_ff @(posedge r_clk or negedge rst_n) begin
    if (!rst_n) begin
      r <= '0;
    end else if ((state == DIVIDE) && !fits) begin
      r <= alu_a;
    end else begin
      r <= alu_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      code_pass    <= 1'b0;
      count        <= '0;
      negative     <= 1'b0;
      quotient     <= '0;
      bin_fraction <= '0;
      upper_side   <= 1'b0;
      minus_side   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            code_pass <= 1'b0;
            state     <= DIFFERENCE;
          end
        end
        DIFFERENCE: begin
          negative <= !carry;
          if (!carry) begin
            state <= SWAPPED_DIFFERENCE;
          end else begin
            state <= DIVISOR;
          end
        end
        SWAPPED_DIFFERENCE: begin
          state <= DIVISOR;
        end
        DIVISOR: begin
          quotient <= '0;
          state    <= DIVIDE;
        end
        DIVIDE: begin
          quotient <= {quotient[2:0], fits};
          count    <= count + 2'd1;
          if (count == 2'd3) begin
            state <= FRACTION;
          end
        end
        FRACTION: begin
          if (!code_pass) begin
            bin_fraction <= fraction;
            upper_side   <= !negative;
          end
          if (code_pass) begin
            state <= IDLE;
          end else begin
            state <= RING_WAIT;
          end
        end
        RING_WAIT: begin
          if (ring_done) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          count <= count + 2'd1;
          if (count == 2'd0) begin
            minus_side <= (turn_sectors[1:0] != 2'd0) ? turn_sectors[2] : upper_side;
          end
          if (count == 2'd3) begin
            code_pass <= 1'b1;
            state     <= DIFFERENCE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CANDIDATE

  // The sum lies in [m x 2^e, (m + 1) x 2^e), with m of 8 to 15 for e > 0, or equals m for e = 0
  function automatic logic [7:0] to_float(input logic [15:0] value);
    logic [3:0] exponent;
    exponent = 4'd0;
    for (int bit_index = 4; bit_index < 16; bit_index++) begin
      if (value[bit_index]) begin
        exponent = 4'(bit_index - 3);
      end
    end
    return {exponent, 4'(value >> exponent)};
  endfunction

  // INTEGRATION LENGTH OF THE DETECTION
  // A detection leaves the refiner less than a period after the end of its integration, so at most one boundary
  // has passed since. It belongs to the integration before the latest boundary when its peak lies in the period
  // just before that boundary. The applied INTEG_LEN is read in the cycle after the boundary pulse.
  logic       boundary_load;
  logic [2:0] boundary_period;          // sample number bits 10:8 at the latest boundary
  logic [1:0] integration_now;          // INTEG_LEN - 1 from the latest boundary
  logic [1:0] integration_before;       // INTEG_LEN - 1 from the boundary before it
  logic [1:0] integration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_load      <= 1'b0;
      boundary_period    <= 3'd0;
      integration_now    <= 2'd1;
      integration_before <= 2'd1;
    end else begin
      boundary_load <= integ_boundary;
      if (boundary_load) begin
        boundary_period    <= sample_number[10:8];
        integration_now    <= 2'(cfg_integ_len - 3'd1);
        integration_before <= integration_now;
      end
    end
  end

  assign integration = (peak_time[10:8] == boundary_period - 3'd1) ? integration_before : integration_now;

  assign pop        = (state == FRACTION) && code_pass;
  assign push_valid = pop;
  assign push_data  = {beam, bank, peak_time[7:0], fraction, bin, bin_fraction_out, to_float(peak_sum), side_out,
                       integration, peak_time};

endmodule
