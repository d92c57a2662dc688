// Bank queues and write-queue port
module rx_queues #(
  parameter int DEPTH = 6
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [11:0] push,
  input  logic [36:0] push_data,
  output logic [11:0] queue_full,
  output logic [11:0] wq_req,
  input  logic [11:0] wq_grant,
  output logic        wq_valid,
  output logic [3:0]  wq_bank,
  output logic [36:0] wq_data
);

  logic [36:0] head [12];
  logic [36:0] granted_data;
  logic [3:0]  granted_bank;

  for (genvar b = 0; b < 12; b++) begin : g_bank
    rx_bank_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .core_clk     (core_clk),
      .core_reset_n (core_reset_n),
      .scan_en      (scan_en),
      .push         (push[b]),
      .push_data    (push_data),
      .pop          (wq_grant[b]),
      .head         (head[b]),
      .request      (wq_req[b]),
      .full         (queue_full[b])
    );
  end

  // Keep the grant to this AND-OR alone, because it comes unregistered from the top
  always_comb begin
    granted_data = '0;
    granted_bank = '0;
    for (int b = 0; b < 12; b++) begin
      granted_data = granted_data | (head[b] & {37{wq_grant[b]}});
      granted_bank = granted_bank | (4'(b) & {4{wq_grant[b]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      wq_valid <= 1'b0;
      wq_bank <= '0;
      wq_data <= '0;
    end else begin
      wq_valid <= wq_grant != 12'd0;
      wq_bank <= granted_bank;
      wq_data <= granted_data;
    end
  end

  // Grants are one-hot and only for a queue that holds a record
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    $onehot0(wq_grant) && ((wq_grant & ~wq_req) == 12'd0));

endmodule
