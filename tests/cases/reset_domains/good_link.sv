// Link register reset on the clock by a synchronized copy of host_rst_n, read by a core register.
module good_link (
  input  logic clk,
  input  logic host_clk,
  input  logic core_rst_n,
  input  logic host_rst_n,
  input  logic test_mode,
  input  logic request,
  output logic taken,
  output logic host_seen
);

  logic core_hold;
  logic core_rst_sync_n;
  logic host_meta;
  logic host_up;
  logic link_rst_n;
  logic pending;

  // RESET SYNCHRONIZER
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold <= 1'b1;
    end else begin
      core_hold <= 1'b0;
    end
  end

  assign core_rst_sync_n = test_mode ? core_rst_n : !core_hold;

  // HOST RESET AS DATA
  always_ff @(posedge clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      host_meta <= 1'b0;
      host_up   <= 1'b0;
    end else begin
      host_meta <= host_rst_n;
      host_up   <= host_meta;
    end
  end

  assign link_rst_n = core_rst_sync_n && host_up;

  // HOST SIDE
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_seen <= 1'b0;
    end else begin
      host_seen <= 1'b1;
    end
  end

  // LINK SIDE
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= request;
    end
  end

  // CORE SIDE
  always_ff @(posedge clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      taken <= 1'b0;
    end else if (pending) begin
      taken <= !taken;
    end
  end

endmodule
