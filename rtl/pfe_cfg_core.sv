module pfe_cfg_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        init_active,
  input  logic        request,
  output logic        acknowledge,
  output logic        access,
  input  logic [31:0] read_value,
  output logic [31:0] read_data
);

  logic request_sync;

  pfe_sync_bit u_request_sync (
    .clk  (clk),
    .reset(reset),
    .d    (request),
    .q    (request_sync)
  );

  // one access for each request, held off by reset and the table initialization
  assign access = request_sync && !acknowledge && !init_active && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // held for the management side, so a core reset leaves it alone
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
