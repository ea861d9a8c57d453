// ------------------------------------------------------------------
// vd_spi_slave.sv   SPI mode 0 slave with core-side handshake
// ------------------------------------------------------------------

module vd_spi_slave (
  // SPI side
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        frame_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic        bus_commit,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  // ------------------------------------------------------------------
  // SPI side, frame state (cleared while SPI_CS_N is high)
  // ------------------------------------------------------------------
  logic [4:0]  edge_count;
  logic        data_phase;
  logic        cmd_read;
  logic        cmd_write;
  logic        word_written;
  logic [31:0] shift;

  // ------------------------------------------------------------------
  // SPI side, held request (cleared by RST_N only)
  // ------------------------------------------------------------------
  logic        req_toggle;
  logic        commit_toggle;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------
  logic        req_sync;
  logic        req_seen;
  logic        commit_sync;
  logic        commit_seen;
  logic        busy;
  logic        ack_toggle;
  logic        ack_sync;

  // ------------------------------------------------------------------
  // Frame decode
  // ------------------------------------------------------------------
  logic [7:0]  cmd_in;
  logic [15:0] addr_in;
  logic [31:0] word_in;
  logic        cmd_done;
  logic        addr_done;
  logic        header_done;
  logic        read_load;
  logic        read_commit;
  logic        addr_advance;
  logic        write_done;
  logic        answered;

  assign cmd_in  = {shift[6:0], spi_mosi};
  assign addr_in = {shift[14:0], spi_mosi};
  assign word_in = {shift[30:0], spi_mosi};

  assign cmd_done     = ~data_phase & (edge_count == 5'd7);
  assign addr_done    = ~data_phase & (edge_count == 5'd23);
  assign header_done  = cmd_read ? (edge_count == 5'd31) : addr_done;
  assign read_load    = cmd_read & (edge_count == 5'd31);
  assign read_commit  = cmd_read & data_phase & (edge_count == 5'd0);
  assign addr_advance = data_phase & (edge_count == 5'd7) & (cmd_read | word_written);
  assign write_done   = cmd_write & data_phase & (edge_count == 5'd31);
  assign answered     = (ack_sync == req_toggle);

  // ------------------------------------------------------------------
  // Bit counter and shift register
  // ------------------------------------------------------------------
  // A read word is loaded on the last edge of the previous unit and
  // its first bit leaves on MISO at once, so the host samples it on
  // the next rising edge. An unanswered request loads zero.
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= 5'd0;
      data_phase <= 1'b0;
    end else if (~data_phase & header_done) begin
      edge_count <= 5'd0;
      data_phase <= 1'b1;
    end else begin
      edge_count <= edge_count + 5'd1;
    end
  end

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      cmd_read  <= 1'b0;
      cmd_write <= 1'b0;
    end else if (cmd_done) begin
      cmd_read  <= (cmd_in == CMD_READ);
      cmd_write <= (cmd_in == CMD_WRITE);
    end
  end

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      word_written <= 1'b0;
    end else if (write_done) begin
      word_written <= 1'b1;
    end
  end

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= 32'd0;
    end else if (read_load && answered) begin
      shift <= bus_rdata;
    end else if (read_load) begin
      shift <= 32'd0;
    end else begin
      shift <= word_in;
    end
  end

  assign spi_miso = shift[31] & cmd_read;

  // ------------------------------------------------------------------
  // Held request
  // ------------------------------------------------------------------
  // Requests toggle only on SPI_SCK edges and are not cleared by
  // SPI_CS_N, so raising SPI_CS_N right after the last edge can neither
  // cut a request nor make another. Word j of a read is fetched on
  // edge 7 of word j-1 and committed on edge 0 of word j, so the read
  // side effect of a prefetched word that is never shifted out is not
  // applied.
  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      req_toggle <= 1'b0;
      held_write <= 1'b0;
    end else if (cmd_read && (addr_done || addr_advance)) begin
      req_toggle <= ~req_toggle;
      held_write <= 1'b0;
    end else if (write_done) begin
      req_toggle <= ~req_toggle;
      held_write <= 1'b1;
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      held_addr <= 16'd0;
    end else if (addr_done) begin
      held_addr <= addr_in;
    end else if (addr_advance) begin
      held_addr <= held_addr + 16'd1;
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      held_wdata <= 32'd0;
    end else if (write_done) begin
      held_wdata <= word_in;
    end
  end

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      commit_toggle <= 1'b0;
    end else if (read_commit) begin
      commit_toggle <= ~commit_toggle;
    end
  end

  vd_sync2 u_ack_sync (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // ------------------------------------------------------------------
  // Core side, request
  // ------------------------------------------------------------------
  logic start;
  logic commit;

  vd_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  vd_sync2 u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_toggle),
    .q     (commit_sync)
  );

  assign start  = (req_sync != req_seen) & ~busy;
  assign commit = (commit_sync != commit_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen    <= 1'b0;
      commit_seen <= 1'b0;
      busy        <= 1'b0;
      bus_req     <= 1'b0;
      bus_commit  <= 1'b0;
    end else begin
      commit_seen <= commit_sync;
      bus_commit  <= commit;
      bus_req     <= start;
      if (start) begin
        req_seen <= req_sync;
        busy     <= 1'b1;
      end else if (bus_done) begin
        busy     <= 1'b0;
      end
    end
  end

  // The held fields are stable for many core cycles around a toggle,
  // so they are taken in the cycle that the synchronized toggle shows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_addr  <= 16'd0;
      bus_wdata <= 32'd0;
    end else if (start) begin
      bus_write <= held_write;
      bus_addr  <= held_addr;
      bus_wdata <= held_wdata;
    end
  end

  // ------------------------------------------------------------------
  // Core side, answer
  // ------------------------------------------------------------------
  // bus_rdata is a register that changes only with bus_done and holds
  // until the next answer, so it is the held read data. The toggle
  // follows one cycle after bus_done, when that register has settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (bus_done) begin
      ack_toggle <= req_seen;
    end
  end

endmodule
