// Link register reset straight from host_rst_n and read by a core register that the host reset leaves alone.
module bad_link (
  input  logic clk,
  input  logic core_rst_n,
  input  logic host_rst_n,
  input  logic test_mode,
  input  logic request,
  output logic taken
);

  logic core_hold;
  logic core_rst_sync_n;
  logic link_hold;
  logic link_rst_n;
  logic pending;

  // RESET SYNCHRONIZERS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hold <= 1'b1;
    end else begin
      core_hold <= 1'b0;
    end
  end

  assign core_rst_sync_n = test_mode ? core_rst_n : !core_hold;

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      link_hold <= 1'b1;
    end else begin
      link_hold <= 1'b0;
    end
  end

  assign link_rst_n = test_mode ? host_rst_n : !link_hold;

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
