// Port FIFO storage
module rx_fifo_storage (
  input  logic        rx_clk,
  input  logic        scan_en,
  input  logic [31:0] write_enable,
  input  logic [40:0] write_data,
  input  logic [31:0] read_select,
  output logic [40:0] read_data
);

  logic [40:0] entry [32];

  // Entries, each behind a separate clock gate
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        entry_clk;
    logic [40:0] data;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // Read by one-hot select from the core side
  always_comb begin
    read_data = '0;
    for (int i = 0; i < 32; i++) begin
      read_data = read_data | (entry[i] & {41{read_select[i]}});
    end
  end

endmodule
