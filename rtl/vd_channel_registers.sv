// ------------------------------------------------------------------
// vd_channel_registers.sv   Host registers of one channel
// ------------------------------------------------------------------

module vd_channel_registers #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        steer_taken,
  input  logic [4:0]  read_offset,
  input  logic        sat,
  input  logic [4:0]  hist_epoch,
  input  logic [31:0] carrier_phase,
  output logic [31:0] read_data,
  output logic [31:0] code_step,
  output logic [31:0] code_steer,
  output logic [2:0]  replica_select,
  output logic [1:0]  spacing,
  output logic [27:0] code_start [4]
);

  // ------------------------------------------------------------------
  // Offsets and reset values
  // ------------------------------------------------------------------
  localparam logic [4:0]  CODE_STEP   = 5'h01;
  localparam logic [4:0]  CODE_STEER  = 5'h02;
  localparam logic [4:0]  CH_CFG      = 5'h03;
  localparam logic [4:0]  E5AI_INIT   = 5'h04;
  localparam logic [4:0]  E5AQ_INIT   = 5'h05;
  localparam logic [4:0]  E5BI_INIT   = 5'h06;
  localparam logic [4:0]  E5BQ_INIT   = 5'h07;
  localparam logic [4:0]  CH_STATUS   = 5'h09;
  localparam logic [4:0]  CARR_PHASE  = 5'h0B;

  localparam logic [31:0] STEP_RESET  = 32'd715827883;
  localparam logic [27:0] START_RESET = {14'h0001, 14'h3FFF};
  localparam logic [31:0] CONFIG_MASK = 32'h01F1_F337;

  // ------------------------------------------------------------------
  // Write decode
  // ------------------------------------------------------------------
  // Channel c owns word addresses 0x0100 + 0x20 * c to + 0x1F.
  localparam logic [10:0] BASE = {8'h01, 3'(CHANNEL)};

  logic       hit;
  logic [7:1] write;

  assign hit = cfg_we & (cfg_addr[15:5] == BASE);

  for (genvar offset = 1; offset < 8; offset++) begin : g_write
    assign write[offset] = hit & (cfg_addr[4:0] == 5'(offset));
  end

  // ------------------------------------------------------------------
  // Register clocks
  // ------------------------------------------------------------------
  // Each register has its own gate, opened by its write strobe. The steer
  // is also cleared when the first sample of an epoch takes it. That
  // sample uses a sum registered a cycle earlier, so a steer written in
  // the cycle before is not the one taken and is kept. The gates are
  // open during reset, so that CODE_STEP and the INIT registers are
  // clocked into their non-zero reset values even when the reset has
  // no falling edge.
  logic [7:1] register_clk;
  logic [7:1] register_enable;
  logic       steer_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_fresh <= 1'b0;
    end else begin
      steer_fresh <= write[2];
    end
  end

  assign register_enable[1]   = write[1] | ~rst_n;
  assign register_enable[2]   = write[2] | (steer_taken & ~steer_fresh) | ~rst_n;
  assign register_enable[7:3] = write[7:3] | {5{~rst_n}};

  for (genvar offset = 1; offset < 8; offset++) begin : g_gate
    vd_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_enable[offset]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[offset])
    );
  end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic [31:0] channel_config;

  always_ff @(posedge register_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      code_step <= STEP_RESET;
    end else begin
      code_step <= cfg_wdata;
    end
  end

  // A write in the cycle the steer is taken wins and waits for the next
  // epoch.
  always_ff @(posedge register_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      code_steer <= '0;
    end else if (write[2]) begin
      code_steer <= cfg_wdata;
    end else begin
      code_steer <= '0;
    end
  end

  always_ff @(posedge register_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      channel_config <= '0;
    end else begin
      channel_config <= cfg_wdata & CONFIG_MASK;
    end
  end

  for (genvar component = 0; component < 4; component++) begin : g_start
    logic [27:0] start_value;

    always_ff @(posedge register_clk[4+component] or negedge rst_n) begin
      if (!rst_n) begin
        start_value <= START_RESET;
      end else begin
        start_value <= cfg_wdata[27:0];
      end
    end

    assign code_start[component] = start_value;
  end

  assign replica_select = channel_config[2:0];
  assign spacing        = channel_config[5:4];

  // ------------------------------------------------------------------
  // Read back
  // ------------------------------------------------------------------
  always_comb begin
    case (read_offset)
      CODE_STEP:  read_data = code_step;
      CODE_STEER: read_data = code_steer;
      CH_CFG:     read_data = channel_config;
      CH_STATUS:  read_data = {16'd0, hist_epoch, 2'b00, sat, 8'd0};
      CARR_PHASE: read_data = carrier_phase;
      E5AI_INIT:  read_data = {4'd0, code_start[0]};
      E5AQ_INIT:  read_data = {4'd0, code_start[1]};
      E5BI_INIT:  read_data = {4'd0, code_start[2]};
      E5BQ_INIT:  read_data = {4'd0, code_start[3]};
      default:    read_data = '0;
    endcase
  end

endmodule
