// Register port
module register_port (
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               scan_en,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [15:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  input  logic [10:0]        round_next,
  input  logic               closing,
  input  logic [20:0][15:0]  counter,
  output logic [11:0]        timeout,
  output logic [23:0]        shard_table,
  output logic               round_next_write,
  output logic [10:0]        round_next_value,
  output logic [20:0]        counter_clear
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    EXECUTE,
    SETTLE,
    ACKNOWLEDGE
  } access_state_t;

  logic               request_cfg;
  logic               write_cfg;
  logic [15:0]        address_cfg;
  logic [31:0]        data_cfg;
  logic               request_core;
  logic               acknowledge_cfg;
  logic               rdata_load;
  logic               rdata_clk;
  access_state_t      state;
  logic               acknowledge;
  logic               capture;
  logic               capture_clk;
  logic               command_write;
  logic [15:0]        command_address;
  logic [31:0]        command_data;
  logic               table_valid;
  logic               execute_write;
  logic               execute_read;
  logic               timeout_load;
  logic               timeout_clk;
  logic               table_load;
  logic               table_clk;
  logic               read_clk;
  logic [31:0]        read_value;
  logic [31:0]        read_data;
  logic               status;
  logic [20:0]        counter_hit;

  // Hold the request toward the core until its acknowledge returns. The
  // acknowledge toward the requester is held until reg_req falls, so that a
  // core reset in the middle of an access cannot end the handshake early.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_cfg <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (acknowledge_cfg) begin
        request_cfg <= 1'b0;
      end else if (reg_req && !reg_ack) begin
        request_cfg <= 1'b1;
      end
      if (request_cfg && acknowledge_cfg) begin
        reg_ack <= 1'b1;
      end else if (!reg_req && !acknowledge_cfg) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_cfg <= reg_write;
    address_cfg <= reg_addr;
    data_cfg <= reg_wdata;
  end

  // Carry the request into core_clk
  sync_cell #(.STAGES(3)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_cfg),
    .q     (request_core)
  );

  // Step through one access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_core) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          state <= SETTLE;
        end
        SETTLE: begin
          if (!closing) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_core) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the command, which the requester holds until the acknowledge
  assign capture = state == IDLE && request_core;

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    command_write <= write_cfg;
    command_address <= address_cfg;
    command_data <= data_cfg;
  end

  // Check that a new shard table gives each tile exactly three banks
  always_ff @(posedge core_clk) begin
    table_valid <= table_check(command_data[23:0]);
  end

  function automatic logic table_check(input logic [23:0] candidate);
    logic [3:0][11:0] member;
    logic             valid;
    valid = 1'b1;
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 12; b++) begin
        member[t][b] = candidate[2*b +: 2] == 2'(t);
      end
      valid = valid && ones12(member[t]) == 4'd3;
    end
    return valid;
  endfunction

  function automatic logic [3:0] ones12(input logic [11:0] bits);
    logic [5:0][1:0] pairs;
    logic [2:0][2:0] quads;
    for (int i = 0; i < 6; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 3; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    return 4'(quads[0]) + 4'(quads[1]) + 4'(quads[2]);
  endfunction

  // Decode the counter addresses
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      counter_hit[i] = command_address == 16'h0010 + 16'(i);
    end
    for (int i = 16; i < 21; i++) begin
      counter_hit[i] = command_address == 16'h0020 + 16'(i - 16);
    end
  end

  assign execute_write = state == EXECUTE && command_write;
  assign execute_read = state == EXECUTE && !command_write;

  // Write the registers
  assign timeout_load = !core_rst_n || (execute_write && command_address == 16'h0000);
  assign table_load = !core_rst_n || (execute_write && command_address == 16'h0002);

  clock_gate u_timeout_gate (
    .clk         (core_clk),
    .enable      (timeout_load),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!core_rst_n) begin
      timeout <= 12'h400;
    end else begin
      timeout <= command_data[11:0];
    end
  end

  // Keep the previous table when the new one is refused
  clock_gate u_table_gate (
    .clk         (core_clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!core_rst_n) begin
      shard_table <= 24'hfea540;
      status <= 1'b0;
    end else begin
      status <= !table_valid;
      if (table_valid) begin
        shard_table <= command_data[23:0];
      end
    end
  end

  assign round_next_write = execute_write && command_address == 16'h0001;
  assign round_next_value = command_data[10:0];
  assign counter_clear = counter_hit & {21{execute_write}};

  // Read the registers
  always_comb begin
    read_value = '0;
    case (command_address)
      16'h0000: read_value = 32'(timeout);
      16'h0001: read_value = 32'(round_next);
      16'h0002: read_value = 32'(shard_table);
      16'h0003: read_value = 32'(status);
      default: begin
        for (int i = 0; i < 21; i++) begin
          read_value = read_value | ({32{counter_hit[i]}} & 32'(counter[i]));
        end
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (execute_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // Return the acknowledge to cfg_clk
  sync_cell #(.STAGES(2)) u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_cfg)
  );

  // Load the read data as the acknowledge rises. The core holds it until the next request.
  assign rdata_load = !cfg_rst_n || (request_cfg && acknowledge_cfg);

  clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!cfg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
