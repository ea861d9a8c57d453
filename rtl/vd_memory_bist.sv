// ------------------------------------------------------------------
// vd_memory_bist.sv   March C- controller for every SRAM
// ------------------------------------------------------------------

module vd_memory_bist #(
  parameter int NUM_CH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              dump_idle,
  input  logic              prod_idle,
  input  logic [NUM_CH+1:0] sram_fail,
  output logic              busy,
  output logic              done,
  output logic              done_pulse,
  output logic [NUM_CH+1:0] fail,
  output logic              dp_hold,

  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_we,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    FLUSH,
    LEAVE
  } state_t;

  // A settle of 12 cycles covers the two bus stages in each wrapper,
  // the guard cycles around A_BIST_EN and the last compare, with room
  // for a few repeater stages in the top. The drain asks for 16 idle
  // cycles in a row, so a short gap inside a dump cannot start BIST.
  localparam logic [3:0] SETTLE_CYCLES = 4'd11;
  localparam logic [3:0] DRAIN_CYCLES  = 4'd15;

  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] addr;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_data;
  logic       last_op;
  logic       last_addr;
  logic       next_descending;
  logic       drained;
  logic       settled;

  // ----------------------------------------------------------------
  // March C- elements
  // ----------------------------------------------------------------
  //   0 up w0     1 up r0,w1     2 up r1,w0
  //   3 down r0,w1   4 down r1,w0   5 up r0
  // A read carries its expected background on bist_data.
  assign two_ops         = (element >= 3'd1) && (element <= 3'd4);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign op_write        = (element == 3'd0) || second_op;
  assign last_op         = !two_ops || second_op;
  assign last_addr       = descending ? (addr == 8'd0) : (addr == 8'd255);

  always_comb begin
    if (second_op) begin
      op_data = (element == 3'd1) || (element == 3'd3);
    end else begin
      op_data = (element == 3'd2) || (element == 3'd4);
    end
  end

  assign drained = dump_idle & prod_idle;
  assign settled = (wait_count == SETTLE_CYCLES);

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 4'd0;
      element    <= 3'd0;
      second_op  <= 1'b0;
      addr       <= 8'd0;
      busy       <= 1'b0;
      done       <= 1'b0;
      done_pulse <= 1'b0;
      fail       <= '0;
      dp_hold    <= 1'b0;
      bist_en    <= 1'b0;
      bist_men   <= 1'b0;
      bist_we    <= 1'b0;
      bist_addr  <= 8'd0;
      bist_data  <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      bist_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= DRAIN;
            wait_count <= 4'd0;
            busy       <= 1'b1;
            done       <= 1'b0;
            fail       <= '0;
          end
        end

        // Wait for the dump writes and the product unit to be idle for
        // a run of cycles, then hold the datapath in reset.
        DRAIN: begin
          if (!drained) begin
            wait_count <= 4'd0;
          end else if (wait_count == DRAIN_CYCLES) begin
            state      <= ENTER;
            wait_count <= 4'd0;
            dp_hold    <= 1'b1;
            bist_en    <= 1'b1;
            bist_clear <= 1'b1;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        ENTER: begin
          if (settled) begin
            state      <= MARCH;
            wait_count <= 4'd0;
            element    <= 3'd0;
            second_op  <= 1'b0;
            addr       <= 8'd0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        MARCH: begin
          bist_men  <= 1'b1;
          bist_we   <= op_write;
          bist_data <= op_data;
          bist_addr <= addr;

          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_addr) begin
              addr <= descending ? addr - 8'd1 : addr + 8'd1;
            end else if (element == 3'd5) begin
              state <= FLUSH;
            end else begin
              element <= element + 3'd1;
              addr    <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end

        FLUSH: begin
          bist_men <= 1'b0;
          bist_we  <= 1'b0;
          if (settled) begin
            state      <= LEAVE;
            wait_count <= 4'd0;
            bist_en    <= 1'b0;
            fail       <= sram_fail;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        LEAVE: begin
          if (settled) begin
            state      <= IDLE;
            wait_count <= 4'd0;
            busy       <= 1'b0;
            done       <= 1'b1;
            done_pulse <= 1'b1;
            dp_hold    <= 1'b0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
