// ------------------------------------------------------------------
// vd_product_fifo.sv   Small FIFO of scaled products
// ------------------------------------------------------------------

module vd_product_fifo #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             not_empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // The writer reserves a place before each read it issues, so a push
  // never meets a full FIFO and no full flag is kept.
  logic [WIDTH-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fill <= fill + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // Storage has no reset: an entry is read only after it was written.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  assign not_empty = fill != '0;
  assign head_data = entry[read_ptr];

endmodule
