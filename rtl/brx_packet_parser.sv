// Host packet parser: finds the frame, checks it, and acts on WRITE, READ and BIST packets.
module brx_packet_parser (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  output logic       byte_pop,
  output logic       cfg_write,
  output logic [7:0] cfg_write_addr,
  output logic [7:0] cfg_write_data,
  output logic       status_req,
  output logic [7:0] status_addr,
  output logic [4:0] status_count,
  input  logic       status_ack,
  output logic       bist_start,
  output logic       bist_self_test,
  input  logic       bist_busy,
  output logic       ev_pkt_error,
  output logic       applying
);

  localparam logic [7:0] START_BYTE = 8'hA5;
  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ  = 8'h02;
  localparam logic [7:0] TYPE_BIST  = 8'h03;

  typedef enum logic [2:0] {
    HUNT,
    TYPE,
    LEN,
    PAYLOAD,
    CHECK,
    APPLY,
    STATUS_WAIT,
    BIST_RUN
  } state_t;

  state_t     state;
  logic       junk_run;                 // inside a run of bytes dropped while looking for START
  logic [1:0] kind;                     // 01 WRITE, 10 READ, 11 BIST, 00 unknown
  logic       kind_ok;                  // TYPE known and LEN suits it
  logic [4:0] length;
  logic [4:0] remaining;
  logic [7:0] sum;
  logic [7:0] address;
  logic [15:0][7:0] data_shift;         // payload after ADDR, newest byte in entry 15
  logic       take;
  logic       first_payload;
  logic       shift_enable;
  logic       check_ok;
  logic       count_ok;
  logic       shift_clk;

  assign take          = byte_pop;
  assign first_payload = remaining == length;
  assign count_ok      = data_shift[15] != 8'd0 && data_shift[15] <= 8'd16;
  assign check_ok      = kind_ok && byte_data == sum && (kind != 2'b10 || count_ok);

  // POP AND OUTPUTS
  always_comb begin
    case (state)
      APPLY, STATUS_WAIT: byte_pop = 1'b0;
      default:            byte_pop = byte_valid;
    endcase
  end

  assign cfg_write      = state == APPLY && remaining < length;
  assign cfg_write_addr = address;
  assign cfg_write_data = data_shift[0];
  assign status_req     = state == STATUS_WAIT;
  assign status_addr    = address;
  assign status_count   = data_shift[15][4:0];
  assign bist_self_test = address[0];
  assign applying       = state == APPLY;

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HUNT;
      junk_run     <= 1'b0;
      kind         <= 2'b00;
      kind_ok      <= 1'b0;
      length       <= 5'd0;
      remaining    <= 5'd0;
      sum          <= 8'd0;
      address      <= 8'd0;
      bist_start   <= 1'b0;
      ev_pkt_error <= 1'b0;
    end else begin
      ev_pkt_error <= 1'b0;
      bist_start   <= 1'b0;
      case (state)
        HUNT: begin
          if (take) begin
            if (byte_data == START_BYTE) begin
              junk_run <= 1'b0;
              state    <= TYPE;
            end else begin
              junk_run     <= 1'b1;
              ev_pkt_error <= !junk_run;
            end
          end
        end

        TYPE: begin
          if (take) begin
            sum   <= byte_data;
            state <= LEN;
            case (byte_data)
              TYPE_WRITE: kind <= 2'b01;
              TYPE_READ:  kind <= 2'b10;
              TYPE_BIST:  kind <= 2'b11;
              default:    kind <= 2'b00;
            endcase
          end
        end

        LEN: begin
          if (take) begin
            if (byte_data > 8'd17) begin
              ev_pkt_error <= 1'b1;
              state        <= HUNT;
            end else begin
              sum       <= sum + byte_data;
              length    <= byte_data[4:0];
              remaining <= byte_data[4:0];
              if (byte_data == 8'd0) begin
                state <= CHECK;
              end else begin
                state <= PAYLOAD;
              end
              case (kind)
                2'b01:   kind_ok <= byte_data >= 8'd2;
                2'b10:   kind_ok <= byte_data == 8'd2;
                2'b11:   kind_ok <= byte_data == 8'd1;
                default: kind_ok <= 1'b0;
              endcase
            end
          end
        end

        PAYLOAD: begin
          if (take) begin
            sum       <= sum + byte_data;
            remaining <= remaining - 5'd1;
            if (first_payload) begin
              address <= byte_data;
            end
            if (remaining == 5'd1) begin
              state <= CHECK;
            end
          end
        end

        CHECK: begin
          if (take) begin
            if (!check_ok) begin
              ev_pkt_error <= 1'b1;
              state        <= HUNT;
            end else begin
              case (kind)
                2'b01: begin
                  remaining <= 5'd16;
                  state     <= APPLY;
                end
                2'b10: begin
                  state <= STATUS_WAIT;
                end
                default: begin
                  bist_start <= 1'b1;
                  state      <= BIST_RUN;
                end
              endcase
            end
          end
        end

        // Sixteen shifts bring every data byte to entry 0, the first one after 16 - (LEN - 1) shifts
        APPLY: begin
          remaining <= remaining - 5'd1;
          if (cfg_write) begin
            address <= address + 8'd1;
          end
          if (remaining == 5'd1) begin
            state <= HUNT;
          end
        end

        STATUS_WAIT: begin
          if (status_ack) begin
            state <= HUNT;
          end
        end

        // Bytes that arrive before hi_ready falls are dropped with the byte FIFO
        BIST_RUN: begin
          if (!bist_start && !bist_busy) begin
            state <= HUNT;
          end
        end
      endcase
    end
  end

  // PAYLOAD SHIFT REGISTER
  assign shift_enable = (state == PAYLOAD && take && !first_payload) || state == APPLY;

  brx_clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (shift_enable),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    data_shift[15] <= byte_data;
    for (int i = 0; i < 15; i++) begin
      data_shift[i] <= data_shift[i + 1];
    end
  end

endmodule
