// Loop filter shared by the channels in turn: block normalization, one multiplier, loop steps and soft symbols.
module brx_loop_filter (
  input  logic        clk,
  input  logic        rst_n,

  // Job of the channel whose turn it is
  input  logic        job_valid,
  input  logic [2:0]  job_kind,
  input  logic [3:0]  job_channel,
  input  logic [37:0] job_payload,
  input  logic        job_timeout,

  input  logic [3:0]  cfg_dll_shift,
  input  logic [3:0]  cfg_fll_shift,

  // Results for that channel, two cycles later
  output logic [9:0]  result_hold,
  output logic        result_load_hold,
  output logic [9:0]  result_partial,
  output logic        result_load_partial,
  output logic [4:0]  result_position_step,
  output logic [19:0] result_frequency_step,
  output logic        result_load_frequency_next,
  output logic        result_dot,
  output logic        result_dot_next,
  output logic        result_dot_negative,
  output logic        result_check,
  output logic        result_abandon,

  // Soft symbol to the symbol buffer
  output logic        sym_wr_valid,
  output logic [3:0]  sym_wr_channel,
  output logic [8:0]  sym_wr_index,
  output logic [3:0]  sym_wr_data
);

  localparam logic [2:0] KIND_NORM    = 3'd4;
  localparam logic [2:0] KIND_PRODUCT = 3'd5;
  localparam logic [2:0] KIND_SUM     = 3'd6;
  localparam logic [2:0] KIND_FREQ    = 3'd7;

  // PAYLOAD FIELDS
  logic signed [11:0] prompt_i;
  logic signed [11:0] prompt_q;
  logic signed [12:0] early_late;
  logic               data_norm;
  logic signed [4:0]  operand_a;
  logic signed [4:0]  operand_b;
  logic signed [9:0]  job_partial;

  assign prompt_i    = job_payload[11:0];
  assign prompt_q    = job_payload[23:12];
  assign early_late  = job_payload[36:24];
  assign data_norm   = job_payload[37];
  assign operand_a   = job_payload[4:0];
  assign operand_b   = job_payload[9:5];
  assign job_partial = job_payload[19:10];

  // BLOCK NORMALIZATION
  // Header sums are scaled so that both prompt components fit in five bits, and the early-minus-late
  // sum by the same shift; symbol sums always drop two bits and saturate
  logic [6:0]         magnitude;
  logic [2:0]         shift;
  logic signed [11:0] scaled_i;
  logic signed [11:0] scaled_q;
  logic signed [12:0] scaled_early_late;
  logic signed [4:0]  shifted_i;
  logic signed [4:0]  shifted_q;
  logic signed [5:0]  shifted_early_late;

  assign magnitude = (prompt_i[10:4] ^ {7{prompt_i[11]}}) | (prompt_q[10:4] ^ {7{prompt_q[11]}});

  always_comb begin
    if (data_norm) begin
      shift = 3'd2;
    end else if (magnitude[6]) begin
      shift = 3'd7;
    end else if (magnitude[5]) begin
      shift = 3'd6;
    end else if (magnitude[4]) begin
      shift = 3'd5;
    end else if (magnitude[3]) begin
      shift = 3'd4;
    end else if (magnitude[2]) begin
      shift = 3'd3;
    end else if (magnitude[1]) begin
      shift = 3'd2;
    end else if (magnitude[0]) begin
      shift = 3'd1;
    end else begin
      shift = 3'd0;
    end
  end

  assign scaled_i          = prompt_i >>> shift;
  assign scaled_q          = prompt_q >>> shift;
  assign scaled_early_late = early_late >>> shift;

  always_comb begin
    shifted_i = 5'(scaled_i);
    if (scaled_i > 12'sd15) begin
      shifted_i = 5'sd15;
    end else if (scaled_i < -12'sd16) begin
      shifted_i = -5'sd16;
    end
    shifted_q = 5'(scaled_q);
    if (scaled_q > 12'sd15) begin
      shifted_q = 5'sd15;
    end else if (scaled_q < -12'sd16) begin
      shifted_q = -5'sd16;
    end
    shifted_early_late = 6'(scaled_early_late);
    if (scaled_early_late > 13'sd31) begin
      shifted_early_late = 6'sd31;
    end else if (scaled_early_late < -13'sd31) begin
      shifted_early_late = -6'sd31;
    end
  end

  // Code loop dead zone: with replicas on the sample grid the early-minus-late sum changes sign at
  // the edge of the best alignment, so it counts only when it exceeds |P_i| + |P_q|. No alignment within
  // 2/3 sample of the chip edge reaches that, every one beyond 5/6 sample does, and a single segment of
  // interference from another burst on the beam seldom does.
  logic [4:0]        size_i;
  logic [4:0]        size_q;
  logic [4:0]        size_early_late;
  logic signed [5:0] code_discriminator;

  assign size_i             = shifted_i[4] ? 5'(-shifted_i) : 5'(shifted_i);
  assign size_q             = shifted_q[4] ? 5'(-shifted_q) : 5'(shifted_q);
  assign size_early_late    = shifted_early_late[5] ? 5'(-shifted_early_late) : 5'(shifted_early_late);
  assign code_discriminator = (6'(size_early_late) > 6'(size_i) + 6'(size_q)) ? shifted_early_late : 6'sd0;

  // FIRST STAGE
  // A normalization leaves the two prompt components where a product goes
  logic              norm_job;
  logic              product_job;
  logic              sum_job;
  logic              freq_job;
  logic signed [9:0] product;
  logic signed [9:0] partial;
  logic              flag0;
  logic              flag1;
  logic              timeout;
  logic [2:0]        soft_shift;
  logic [3:0]        job_channel_delayed;
  logic [8:0]        job_symbol_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_job    <= 1'b0;
      product_job <= 1'b0;
      sum_job     <= 1'b0;
      freq_job    <= 1'b0;
    end else begin
      norm_job    <= job_valid && (job_kind == KIND_NORM);
      product_job <= job_valid && (job_kind == KIND_PRODUCT);
      sum_job     <= job_valid && (job_kind == KIND_SUM);
      freq_job    <= job_valid && (job_kind == KIND_FREQ);
    end
  end

  always_ff @(posedge clk) begin
    if (job_kind == KIND_NORM) begin
      product <= {shifted_i, shifted_q};
      partial <= 10'(code_discriminator);
    end else begin
      product <= 10'(operand_a * operand_b);
      partial <= job_partial;
    end
    flag0               <= job_payload[22];
    flag1               <= job_payload[23];
    timeout             <= job_timeout;
    soft_shift          <= job_payload[27:25];
    job_channel_delayed <= job_channel;
    job_symbol_delayed  <= job_payload[36:28];
  end

  // SUM
  // The dot products and soft symbols add the product to the partial sum; the cross product takes
  // the difference, turned round when the dot product was negative
  logic               negate;
  logic signed [10:0] minuend;
  logic signed [10:0] subtrahend;
  logic signed [10:0] sum;

  assign negate     = freq_job && flag0;
  assign minuend    = negate ? 11'(product) : 11'(partial);
  assign subtrahend = negate ? 11'(partial) : 11'(product);
  assign sum        = minuend + (subtrahend ^ {11{freq_job}}) + 11'(freq_job);

  // STEP SHIFTER
  // One arithmetic shifter serves the three jobs, which never meet: the frequency step from the cross
  // product, the soft symbol from a symbol's dot product, and at a header segment's dot product the code
  // step of 2^(7 - shift) / 16 sample outside the dead zone. The early-minus-late sum was taken with the
  // signs of the previous prompt, so the code step turns round when that dot product is negative, as
  // it is across the header reversal.
  logic               code_move;
  logic               code_down;
  logic signed [19:0] shift_in;
  logic [3:0]         shift_amount;
  logic signed [19:0] shifted;

  assign code_move = soft_shift[1];
  assign code_down = soft_shift[0] ^ sum[10];

  always_comb begin
    if (freq_job) begin
      shift_in     = 20'($signed({sum, 7'd0}));
      shift_amount = cfg_fll_shift;
    end else if (flag0) begin
      shift_in     = !code_move ? 20'sd0 : (code_down ? -20'sd256 : 20'sd256);
      shift_amount = cfg_dll_shift;
    end else begin
      shift_in     = 20'($signed({sum, 5'd0}));
      shift_amount = {1'b0, soft_shift};
    end
    shifted = shift_in >>> shift_amount;
  end

  // SECOND STAGE
  logic signed [19:0] step;
  logic signed [4:0]  position_step;
  logic [3:0]         symbol;

  assign step = shifted >>> 1;

  always_comb begin
    if (shifted > 20'sd30) begin
      position_step = 5'sd15;
    end else if (shifted < -20'sd30) begin
      position_step = -5'sd15;
    end else begin
      position_step = 5'(step);
    end
    if (shifted > 20'sd15) begin
      symbol = 4'd7;
    end else if (shifted < -20'sd16) begin
      symbol = 4'b1000;
    end else begin
      symbol = 4'(step);
    end
  end

  assign result_load_frequency_next = freq_job;
  assign result_dot_next            = sum_job && flag0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_load_hold      <= 1'b0;
      result_load_partial   <= 1'b0;
      result_dot            <= 1'b0;
      result_check          <= 1'b0;
      result_abandon        <= 1'b0;
      sym_wr_valid          <= 1'b0;
    end else begin
      // A channel abandons at a boundary check after its time-out, and in the inverted period at the
      // first dot product that does not confirm the reversal
      result_load_hold      <= norm_job;
      result_load_partial   <= product_job;
      result_dot            <= sum_job && flag0;
      result_check          <= product_job && flag1;
      result_abandon        <= (product_job && flag1 && timeout) || (sum_job && flag0 && flag1 && (sum < 0));
      sym_wr_valid          <= sum_job && !flag0 && !flag1;
    end
  end

  always_ff @(posedge clk) begin
    result_hold           <= product;
    result_partial        <= product_job ? product : partial;
    result_position_step  <= position_step;
    result_frequency_step <= step;
    result_dot_negative   <= sum < 0;
    sym_wr_data           <= symbol;
    sym_wr_channel        <= job_channel_delayed;
    sym_wr_index          <= job_symbol_delayed;
  end

endmodule
