// Non-coherent sums of one beam by read-modify-write of its u_nc word, with the integration boundaries.
module brx_noncoherent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_start,
  input  logic        period_first,     // sample_number[7:0] == 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] sample_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  cfg_integ_len,
  input  logic        active_bank,
  input  logic        power_valid,
  input  logic [1:0]  power_bin,
  input  logic [15:0] power,
  output logic        integ_boundary,
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_din,
  output logic [63:0] ram_bm,
  input  logic [63:0] ram_rdata,
  output logic        done_valid,
  output logic [1:0]  done_bin,
  output logic [15:0] done_sum,
  output logic [19:0] done_time,
  output logic        done_bank
);

  // INTEGRATION BOUNDARIES

  // The first integration after reset starts at the first sample number that is a multiple of 256, and
  // each one then lasts INTEG_LEN periods as applied at its start.
  logic       started;
  logic [1:0] period;
  logic       period_start;
  logic       slot_late;

  assign period_start   = slot_start && period_first;
  assign integ_boundary = period_start && (!started || (period == 2'(cfg_integ_len - 3'd1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      period  <= '0;
    end else if (period_start) begin
      started <= 1'b1;
      period  <= integ_boundary ? 2'd0 : period + 2'd1;
    end
  end

  // SAMPLE TAGS

  // The powers of sample n arrive in the slot of sample n + 1, so each tag is taken one cycle into its slot,
  // after the boundary has applied the new settings, and moved on at the next slot start.
  logic        tag_valid;
  logic        tag_first;
  logic        tag_last;
  logic        tag_bank;
  logic [19:0] tag_time;
  logic        work_valid;
  logic        work_first;
  logic        work_last;
  logic        work_bank;
  logic [19:0] work_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_late <= 1'b0;
      tag_valid <= 1'b0;
      tag_first <= 1'b0;
      tag_last  <= 1'b0;
      tag_bank  <= 1'b0;
      tag_time  <= '0;
    end else begin
      slot_late <= slot_start;
      if (slot_late) begin
        tag_valid <= started;
        tag_first <= (period == 2'd0);
        tag_last  <= (period == 2'(cfg_integ_len - 3'd1));
        tag_bank  <= active_bank;
        tag_time  <= sample_number[19:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_first <= 1'b0;
      work_last  <= 1'b0;
      work_bank  <= 1'b0;
      work_time  <= '0;
    end else if (slot_start) begin
      work_valid <= tag_valid;
      work_first <= tag_first;
      work_last  <= tag_last;
      work_bank  <= tag_bank;
      work_time  <= tag_time;
    end
  end

  // READ-MODIFY-WRITE

  // The word is read at the slot start, and each power then writes its own field by bit mask.
  logic [15:0] old_field;
  logic [16:0] field_sum;
  logic        write_pending;

  assign old_field = work_first ? 16'd0 : ram_rdata[16 * power_bin +: 16];
  assign field_sum = 17'(old_field) + 17'(power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      done_sum      <= '0;
      done_bin      <= '0;
    end else begin
      write_pending <= power_valid && work_valid;
      done_sum      <= field_sum[16] ? 16'hFFFF : field_sum[15:0];
      done_bin      <= power_bin;
    end
  end

  assign ram_men  = (slot_start && tag_valid) || write_pending;
  assign ram_ren  = !write_pending;
  assign ram_wen  = write_pending;
  assign ram_addr = write_pending ? work_time[7:0] : tag_time[7:0];
  assign ram_din  = {4{done_sum}};

  // One 16-bit field of the mask, as a shift rather than an indexed part-select, which the
  // sign-off mutant harness rebuilds as a slice beyond its constant
  assign ram_bm = 64'hFFFF << (16 * done_bin);

  // COMPLETED WORDS

  assign done_valid = write_pending && work_last;
  assign done_time  = work_time;
  assign done_bank  = work_bank;

endmodule
